# ==============================================================================
# flow.mk
# Physical design targets of mayapple_cac
# ==============================================================================

FLOW_OUT    := $(BUILD)/flow
RULES_DIR   := $(BUILD)/rules
RULES_TCL   := $(RULES_DIR)/rules.tcl
BLOCK_DIR   := flow/$(TOP)
FLOW_LIB    := $(wildcard flow/lib/*.tcl)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(RULES_TCL) $(PNR_HOOKS)
PIN_ORDER   := constraints/$(TOP).pins

OPENROAD ?= openroad

# The flow's and sign-off's copies of the kit's LEF
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS     = $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_LEF_DIR)/sg13g2_stdcell.lef \
                  $(LAYOUT_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
           FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_RULES=$(RULES_TCL) FLOW_THREADS=$(PNR_THREADS) \
           FLOW_HOOKS=$(PNR_HOOKS) FLOW_PIN_ORDER=$(PIN_ORDER) FLOW_C_SCALE=$(SLOW_C_SCALE)
CHECK_ENV = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_RULES=$(RULES_TCL)

# The kit's slow corner, the platform's wire values and extraction rules, and
# the slow corner's scale of wire capacitance as sign-off applies it, for the
# clock check and for the route stage's leaf balance
KIT_LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS      = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_CHECK_ENV = $(CHECK_ENV) CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(FUNC_SDC) \
                  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_EXTRACTION=$(PLATFORM_DIR)/rcx_patterns.rules \
                  CHECK_SIGNAL_LAYERS=Metal2-Metal5 CHECK_C_SCALE=$(SLOW_C_SCALE)
SLOW_C_SCALE   := 1.12

# The kit's layouts of the cells and the SRAM, merged into the GDS
KLAYOUT   ?= klayout
CELL_GDS   = $(KIT_LIB_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_LIB_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: rules floorplan pdn place clock repair groute route antenna fill density final gds place-picture \
        check-layout check-reserved check-padding check-floorplan check-spares check-cases early-place ci-flow \
        check-clock check-final check-clock-cases check-chip-layers check-chip-layer-cases perturb-clock

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

rules: $(RULES_TCL)

$(RULES_DIR)/inputs.sha256: scripts/derive_rules.tcl FORCE
	$(STAMP)

$(RULES_TCL): $(RULES_DIR)/inputs.sha256
	tclsh scripts/derive_rules.tcl $(RULES_DIR)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan: $(FLOW_OUT)/floorplan.odb
pdn:       $(FLOW_OUT)/pdn.odb
place:     $(FLOW_OUT)/place.odb
clock:     $(FLOW_OUT)/clock.odb
repair:    $(FLOW_OUT)/repair.odb
groute:    $(FLOW_OUT)/groute.odb
route:     $(FLOW_OUT)/route.odb
antenna:   $(FLOW_OUT)/antenna.odb
fill:      $(FLOW_OUT)/fill.odb
density:   $(FLOW_OUT)/density.odb
final:     $(FLOW_OUT)/final.odb
gds:       $(FLOW_OUT)/final.gds

# Inputs of each stage, hashed into its stamp
$(FLOW_OUT)/floorplan.sha256: $(SYNTH_NETLIST) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_SETUP) $(PIN_ORDER)
$(FLOW_OUT)/pdn.sha256:       $(FLOW_OUT)/floorplan.odb $(BLOCK_DIR)/pdn.tcl $(BLOCK_SETUP)
$(FLOW_OUT)/place.sha256:     $(FLOW_OUT)/pdn.odb $(BLOCK_DIR)/place.tcl $(BLOCK_SETUP) $(FUNC_SDC)
$(FLOW_OUT)/clock.sha256:     $(FLOW_OUT)/place.odb $(BLOCK_DIR)/clock.tcl $(BLOCK_SETUP) $(FUNC_SDC)
$(FLOW_OUT)/repair.sha256:    $(FLOW_OUT)/clock.odb $(BLOCK_DIR)/repair.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/groute.sha256:    $(FLOW_OUT)/repair.odb $(BLOCK_DIR)/groute.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/route.sha256:     $(FLOW_OUT)/groute.odb $(BLOCK_DIR)/route.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/antenna.sha256:   $(FLOW_OUT)/route.odb $(BLOCK_DIR)/antenna.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/fill.sha256:      $(FLOW_OUT)/antenna.odb $(BLOCK_DIR)/fill.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/density.sha256:   $(FLOW_OUT)/fill.odb $(BLOCK_DIR)/density.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/final.sha256:     $(FLOW_OUT)/density.odb $(BLOCK_DIR)/final.tcl $(BLOCK_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
$(FLOW_OUT)/gds.sha256:       $(FLOW_OUT)/final.def scripts/stream_gds.py scripts/fill_gds.py

$(FLOW_OUT)/%.sha256: FORCE
	$(STAMP)

$(FLOW_OUT)/%.odb: $(FLOW_OUT)/%.sha256
	$(FLOW_ENV) $(PNR_RUN) $(BLOCK_DIR)/$*.tcl 2>&1 | tee $(FLOW_OUT)/$*.log

# Every stage writes its DEF beside its database, placement and the final
# stage their netlist too
$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb ;
$(FLOW_OUT)/place.v: $(FLOW_OUT)/place.odb ;
$(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb ;

# The GDS is streamed from the final DEF, with the platform's layer map and
# technology read where they lie. Activ and GatPoly have no layer in the
# database, so the kit's filler adds their fill to the GDS alone, which takes
# about 15 minutes.
ACTIV_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_ActGatP.lym

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/gds.sha256
	$(KLAYOUT) -zz -rd def_file=$(FLOW_OUT)/final.def -rd gds_file=$(FLOW_OUT)/stream.gds \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd cell_files="$(CELL_GDS)" -rd top=$(TOP) \
	    -r scripts/stream_gds.py 2>&1 | tee $(FLOW_OUT)/gds.log
	$(KLAYOUT) -zz -e -rd gds_file=$@ -rd top=$(TOP) -rd filler=$(ACTIV_FILLER) \
	    $(FLOW_OUT)/stream.gds -r scripts/fill_gds.py 2>&1 | tee -a $(FLOW_OUT)/gds.log

place-picture: $(FLOW_OUT)/place.png

$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.odb scripts/layout_picture.tcl
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(FLOW_OUT)/$*.def PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

check-layout: check-reserved check-padding check-floorplan check-spares

# The reserved tracks are checked once the grid stands, and again when placed
check-reserved: $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/place.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/pdn.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl

check-padding: $(FLOW_OUT)/place.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def $(OPENROAD) -no_splash -exit scripts/check_padding.tcl

# Every spare kind within reach of every register outside the channels
check-spares: $(FLOW_OUT)/place.odb
	$(FLOW_ENV) $(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def $(OPENROAD) -no_splash -exit scripts/check_spares.tcl

check-floorplan: $(FLOW_OUT)/place.odb
	$(FLOW_ENV) $(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Insertion delay, skew and trunk layers of the pixel clock at the slow
# corner, on the clocked layout and on the final one. The router runs the
# check, since its extraction counts the metal fill of the final layout.
check-clock: $(FLOW_OUT)/clock.odb $(FLOW_OUT)/final.odb
	$(CLOCK_CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/clock.def $(PNR_RUN) scripts/check_clock.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_clock_clocked.log
	$(CLOCK_CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(PNR_RUN) scripts/check_clock.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_clock_final.log

# The same layout with pix_rst_n moved 20.16 um north, the nearest Metal3
# track to 20 um, built in a folder of its own. A move this small once swung
# the tree by 0.3 ns, so the clock targets must hold for it too.
PERTURB_OUT := $(BUILD)/perturb

.PHONY: perturb-clock
perturb-clock: $(SYNTH_NETLIST) $(RULES_TCL)
	mkdir -p $(PERTURB_OUT)
	awk '$$1 == "pix_rst_n" { $$6 = sprintf("%.2f", $$6 + 20.16) } { print }' $(PIN_ORDER) >$(PERTURB_OUT)/$(TOP).pins
	test "$$(diff $(PIN_ORDER) $(PERTURB_OUT)/$(TOP).pins | grep -c '^>')" -eq 1
	$(MAKE) --no-print-directory FLOW_OUT=$(PERTURB_OUT)/flow PIN_ORDER=$(PERTURB_OUT)/$(TOP).pins check-clock

# Reserved tracks, padding and spare cells of the final layout
check-final: $(FLOW_OUT)/final.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_reserved_final.log
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_padding.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_padding_final.log
	$(FLOW_ENV) $(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_spares.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_spares_final.log

# Nothing of the block on the chip's layers, checked in the final GDS, since
# TopVia2 and TopMetal2 over the block are left to the chip
CHIP_LAYERS := TopVia2 TopMetal2
LAYER_MAP    = $(PLATFORM_DIR)/sg13g2.map

check-chip-layers: $(FLOW_OUT)/final.gds
	$(KLAYOUT) -zz -rd gds_file=$< -rd top=$(TOP) -rd map_file=$(LAYER_MAP) -rd layers="$(CHIP_LAYERS)" \
	    -r scripts/check_chip_layers.py 2>&1 | tee $(FLOW_OUT)/check_chip_layers.log

# The chip-layer check must pass a clean layout and fail on a TopMetal2 shape
# and on a TopVia2 cut
check-chip-layer-cases:
	CASES_OUT=$(BUILD)/chip_layer_cases KLAYOUT=$(KLAYOUT) MAP_FILE=$(LAYER_MAP) tests/cases/run_chip_layer_cases.sh

# The clock check must fail on a late sink, a late root and trunk on Metal2
check-clock-cases: $(FLOW_OUT)/final.odb
	$(FLOW_ENV) $(CLOCK_CHECK_ENV) PNR_RUN="$(PNR_RUN)" OPENROAD=$(OPENROAD) tests/cases/run_clock_cases.sh

# Constraints and taps on the placed design
EARLY_PLACE_DIR := $(BUILD)/signoff/$(TOP).early-place

early-place: $(FLOW_OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def --out $(EARLY_PLACE_DIR)

# Each check must fail on its bad input, the placement stage's own included
check-cases: $(RULES_TCL) $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/place.odb
	$(FLOW_ENV) $(CHECK_ENV) OPENROAD=$(OPENROAD) tests/cases/run_layout_cases.sh
	$(FLOW_ENV) PNR_RUN="$(PNR_RUN)" tests/cases/run_place_cases.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis, placement, the layout checks, the early sign-off and equivalence
# of the placed netlist, which must hold its stitched scan chains
ci-flow: check-layout early-place
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_OUT)/place.v

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF abstract and netlists from one session, the parasitics of each
# corner with the metal fill, then a Liberty timing model for each mode and
# corner in a session of its own. The parasitics come from the router's
# extraction, which reads the fill, where OpenROAD's leaves it out. The
# models read each mode's constraints without their set_driving_cell lines,
# and their outputs' max_capacitance is lowered to the load that they are
# checked at. The hand-off constraints, plain SDC for each mode and corner,
# are written from the modes' constraints and the models' clock arrivals,
# with a second set for the routed netlist where a mode has exceptions
# between the block's registers. Those name the capture points that the
# capture-point search finds in the routed netlist. Every model is checked
# against the routed block.
VIEWS_OUT      ?= $(BUILD)/views
VIEWS_LAYOUT   ?= $(FLOW_OUT)
VIEWS_REVISION ?= C
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift
VIEWS_ENV       = $(FLOW_ENV) FLOW_OUT=$(VIEWS_LAYOUT) VIEWS_OUT=$(VIEWS_OUT)
EXTRACT_ENV     = EXTRACT_DEF=$(VIEWS_LAYOUT)/final.def EXTRACT_LEFS="$(LAYOUT_LEFS)" \
                 EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_OUT=$(VIEWS_OUT)/parasitics
# The largest load that the top may put on an output, in pF, to which the
# model check times the models, and which the models and the hand-off
# constraints give as the outputs' limit
VIEWS_MAX_LOAD  := 0.1
MODEL_CHECK_ENV = CHECK_DEF=$(VIEWS_LAYOUT)/final.def CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_VIEWS=$(VIEWS_OUT) \
                  CHECK_KIT=$(KIT_LIB_DIR) CHECK_LOAD_END=$(VIEWS_MAX_LOAD)
# The crossings between the clocks and the bounded resets of each mode, found
# in the routed netlist at the slow corner, with the outputs' own wire at the
# fast corner
CAPTURE_ENV     = CAPTURE_LEFS="$(LAYOUT_LEFS)" CAPTURE_LIBS="$(SLOW_LIBS)" CAPTURE_NETLIST=$(VIEWS_OUT)/$(TOP).v \
                  CAPTURE_SPEF=$(VIEWS_OUT)/$(TOP)_fast_1p32V_m40C.spef CAPTURE_OUT=$(VIEWS_OUT)
# The run that the integration notes take their figures from, which the
# figures file names
VIEWS_RUN ?= V16

.PHONY: views check-models check-model-cases
views: views-revision

VIEWS_NOTES_CHECK ?= check-notes check-note-cases

.PHONY: views-revision
views-revision: $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.gds
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_LAYOUT)/final.gds $(VIEWS_OUT)/$(TOP).gds
	$(VIEWS_ENV) VIEWS_PART=common $(PNR_RUN) $(BLOCK_DIR)/views.tcl 2>&1 | tee $(VIEWS_OUT)/common.log
	$(EXTRACT_ENV) $(PNR_RUN) scripts/extract_corners.tcl 2>&1 | tee $(VIEWS_OUT)/extract.log
	mv $(VIEWS_OUT)/parasitics/slow.spef $(VIEWS_OUT)/$(TOP)_slow_1p08V_125C.spef
	mv $(VIEWS_OUT)/parasitics/typ.spef $(VIEWS_OUT)/$(TOP)_typ_1p20V_25C.spef
	mv $(VIEWS_OUT)/parasitics/fast.spef $(VIEWS_OUT)/$(TOP)_fast_1p32V_m40C.spef
	rmdir $(VIEWS_OUT)/parasitics
	$(CAPTURE_ENV) CAPTURE_MODE=func CAPTURE_SDC=$(FUNC_SDC) $(OPENROAD) -no_splash -exit scripts/capture_points.tcl 2>&1 \
	    | grep -v STA-1010 | tee $(VIEWS_OUT)/capture_func.log
	$(CAPTURE_ENV) CAPTURE_MODE=shift CAPTURE_SDC=$(SHIFT_SDC) $(OPENROAD) -no_splash -exit scripts/capture_points.tcl 2>&1 \
	    | tee $(VIEWS_OUT)/capture_shift.log
	grep -v '^set_driving_cell' $(FUNC_SDC) >$(VIEWS_OUT)/model_func.sdc
	grep -v '^set_driving_cell' $(SHIFT_SDC) >$(VIEWS_OUT)/model_shift.sdc
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        $(VIEWS_ENV) VIEWS_PART=model VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_MODEL_SDC=$(VIEWS_OUT)/model_$$mode.sdc \
	            $(PNR_RUN) $(BLOCK_DIR)/views.tcl 2>&1 | tee $(VIEWS_OUT)/model_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	python3 scripts/model_output_load.py $(VIEWS_MAX_LOAD) $(VIEWS_OUT)/$(TOP)_*.lib
	tclsh scripts/write_handoff_sdc.tcl func $(FUNC_SDC) $(VIEWS_OUT) $(VIEWS_OUT) $(VIEWS_MAX_LOAD) \
	    $(VIEWS_OUT)/crossings_func.tsv
	tclsh scripts/write_handoff_sdc.tcl shift $(SHIFT_SDC) $(VIEWS_OUT) $(VIEWS_OUT) $(VIEWS_MAX_LOAD) \
	    $(VIEWS_OUT)/crossings_shift.tsv
	$(MAKE) --no-print-directory narrow-crossings
	tclsh scripts/write_handoff_sdc.tcl shift $(SHIFT_SDC) $(VIEWS_OUT) $(VIEWS_OUT) $(VIEWS_MAX_LOAD) \
	    $(VIEWS_OUT)/crossings_shift_hold.tsv
	$(MAKE) --no-print-directory abstract check-models fill-slack check-model-cases check-abstract check-abstract-cases \
	    check-trial-cases check-crossing-cases top-route-trial top-trial chip-trial check-chip-cases figures \
	    $(VIEWS_NOTES_CHECK) handoff
	ls -l $(VIEWS_OUT)

# Each model against the routed block, at its mode and corner, and the
# block's worst slack of each with the fill. The six sessions run side by
# side, and any that fails fails the target.
check-models:
	status=0; pids=""; \
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        $(MODEL_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            $(OPENROAD) -no_splash -exit scripts/check_models.tcl \
	            >$(VIEWS_OUT)/check_model_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 4 $(VIEWS_OUT)/check_model_*.log; \
	test $$status -eq 0

# The block's worst slack with the fill, on the views' parasitics and with
# its own constraints of each mode, six sessions side by side
SLACK_ENV = SLACK_DEF=$(VIEWS_LAYOUT)/final.def SLACK_LEFS="$(LAYOUT_LEFS)" SLACK_KIT=$(KIT_LIB_DIR)

.PHONY: fill-slack
fill-slack:
	mkdir -p $(VIEWS_OUT)/slack
	status=0; pids=""; \
	for mode in $(VIEWS_MODES); do \
	    sdc=$(FUNC_SDC); [[ $$mode == shift ]] && sdc=$(SHIFT_SDC); \
	    for corner in $(VIEWS_CORNERS); do \
	        case $$corner in slow) name=slow_1p08V_125C ;; typ) name=typ_1p20V_25C ;; fast) name=fast_1p32V_m40C ;; esac; \
	        $(SLACK_ENV) SLACK_SDC=$$sdc SLACK_SPEF=$(VIEWS_OUT)/$(TOP)_$$name.spef SLACK_MODE=$$mode \
	            SLACK_CORNER=$$corner SLACK_OUT=$(VIEWS_OUT)/slack/slack_$${mode}_$$corner.txt \
	            $(OPENROAD) -no_splash -exit scripts/fill_slack.tcl >$(VIEWS_OUT)/slack/$${mode}_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -q -n 1 $(VIEWS_OUT)/slack/*.log; \
	test $$status -eq 0
	scripts/slack_table.sh $(VIEWS_OUT)/slack $(VIEWS_MODES) >$(VIEWS_OUT)/slack_with_fill.txt
	cat $(VIEWS_OUT)/slack_with_fill.txt

# The model check must fail on a model with one arc edited and on one whose
# output allows more load than is checked
check-model-cases:
	$(MODEL_CHECK_ENV) OPENROAD=$(OPENROAD) tests/cases/run_model_cases.sh

# ------------------------------------------------------------------------------
# Abstract, trial top and hand-off folder
# ------------------------------------------------------------------------------

# The pin order file, the kit's own technology LEF as the chip reads it, and
# the models that the trial top times its ports with, one a corner
PINS_FILE     ?= constraints/$(TOP).pins
KIT_TECH_LEF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
TRIAL_MODES   := func shift
TRIAL_ORIENTS := R0 MY
TRIAL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TRIAL_MODELS   = $(VIEWS_OUT)/$(TOP)_$${mode}_$${corner}.lib
HANDOFF_OUT   := $(BUILD)/handoff

# The routed netlist timed flat at each corner, with the kit's Liberty of
# that corner. The SRAM has no view at -40 C, so the fast corner takes its
# -55 C view. The modes listed in NETLIST_SDC_MODES have constraints of their
# own for the netlist, and the others take their model's.
NETLIST_SDC_MODES  := shift
NETLIST_TRIAL_ENV   = TRIAL_NETLIST=$(VIEWS_OUT)/$(TOP).v TRIAL_LEFS="$(LAYOUT_LEFS)"
NETLIST_TRIAL_LIBS  = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$${corner}.lib \
                      $(KIT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$${corner/m40C/m55C}.lib

ABSTRACT_CHECK_ENV = CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_ABSTRACT=$(VIEWS_OUT)/$(TOP).lef \
                     CHECK_RULES=$(RULES_TCL) CHECK_PINS=$(PINS_FILE)
TRIAL_ENV          = TRIAL_TECH_LEF=$(KIT_TECH_LEF) TRIAL_ABSTRACT=$(VIEWS_OUT)/$(TOP).lef \
                     TRIAL_RULES=$(RULES_TCL) TRIAL_PINS=$(PINS_FILE)

.PHONY: abstract check-abstract check-abstract-cases check-trial-cases check-crossing-cases top-trial top-route-trial \
        handoff

abstract: $(VIEWS_LAYOUT)/final.odb $(RULES_TCL)
	$(VIEWS_ENV) $(PNR_RUN) $(BLOCK_DIR)/abstract.tcl 2>&1 | tee $(VIEWS_OUT)/abstract.log

check-abstract:
	$(ABSTRACT_CHECK_ENV) $(OPENROAD) -no_splash -exit scripts/check_abstract.tcl 2>&1 \
	    | tee $(VIEWS_OUT)/check_abstract.log

# The abstract check must fail on the writer's own abstract and on each
# spoiled copy of the good one
check-abstract-cases:
	$(ABSTRACT_CHECK_ENV) VIEWS_OUT=$(VIEWS_OUT) OPENROAD=$(OPENROAD) tests/cases/run_abstract_cases.sh

# The trial top must fail on a pin off its place, a model cut short, a port
# left unconstrained, constraints that source a file, set a variable or
# bracket an expression, and the routing trial on an abstract that blocks
# every layer
check-trial-cases:
	mode=func; corner=slow_1p08V_125C; $(TRIAL_ENV) TRIAL_ORIENT=R0 TRIAL_MODE=func \
	    TRIAL_SDC=$(VIEWS_OUT)/$(TOP)_block_func_slow_1p08V_125C.sdc \
	    TRIAL_MODELS="$(TRIAL_MODELS)" VIEWS_OUT=$(VIEWS_OUT) OPENROAD=$(OPENROAD) PNR_RUN="$(PNR_RUN)" \
	    tests/cases/run_trial_cases.sh

# The routed netlist under the shift constraints without their exceptions
# between registers, at each corner, three sessions side by side. The
# sessions fail on the hold misses that they list, and the exceptions are
# then cut to the capture points that miss at some corner or come within
# NARROW_MARGIN of it. The margin is the 10 ps to which the model check holds
# two timers together, since the chip's timer may read a point that close
# on the other side.
NARROW_MARGIN := 0.010

.PHONY: narrow-crossings
narrow-crossings:
	pids=""; \
	for corner in $(TRIAL_CORNERS); do \
	    $(NETLIST_TRIAL_ENV) TRIAL_MODE=shift TRIAL_CORNER=$$corner TRIAL_LIBS="$(NETLIST_TRIAL_LIBS)" \
	        TRIAL_HOLD_MARGIN=$(NARROW_MARGIN) \
	        TRIAL_SDC=$(VIEWS_OUT)/$(TOP)_block_shift_$$corner.sdc TRIAL_SPEF=$(VIEWS_OUT)/$(TOP)_$$corner.spef \
	        TRIAL_OUT=$(VIEWS_OUT)/narrow/$$corner $(OPENROAD) -no_splash -exit scripts/top_trial.tcl \
	        >$(VIEWS_OUT)/narrow_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	python3 scripts/narrow_crossings.py $(NARROW_MARGIN) $(VIEWS_OUT)/crossings_shift.tsv $(VIEWS_OUT)/crossings_shift_hold.tsv \
	    $(VIEWS_OUT)/$(TOP)_capture_points.txt $(VIEWS_OUT)/capture_summary.tsv \
	    $(foreach corner,slow typ fast,$(corner)=$(VIEWS_OUT)/narrow/$(filter $(corner)_%,$(TRIAL_CORNERS))/hold_failures_shift.txt)

# The shift netlist constraints without their exceptions between registers
# must fail hold at their capture points alone, at each corner, and with a
# capture pin that the netlist lacks they must fail to read
check-crossing-cases:
	$(NETLIST_TRIAL_ENV) KIT_LIB_DIR=$(KIT_LIB_DIR) VIEWS_OUT=$(VIEWS_OUT) OPENROAD=$(OPENROAD) \
	    tests/cases/run_crossing_cases.sh 2>&1 | tee $(VIEWS_OUT)/crossing_cases.log

# Both modes at each corner in each allowed orientation, one corner a session
# with that corner's hand-off constraints, then the routed netlist of each
# mode and corner with its constraints for the netlist, and every session run
# before the target fails
top-trial:
	status=0; \
	for orient in $(TRIAL_ORIENTS); do \
	    for mode in $(TRIAL_MODES); do \
	        for corner in $(TRIAL_CORNERS); do \
	            $(TRIAL_ENV) TRIAL_ORIENT=$$orient TRIAL_MODE=$$mode TRIAL_SDC=$(VIEWS_OUT)/$(TOP)_block_$${mode}_$$corner.sdc \
	                TRIAL_MODELS="$(TRIAL_MODELS)" TRIAL_OUT=$(VIEWS_OUT)/trial/$$orient/$$corner \
	                $(OPENROAD) -no_splash -exit scripts/top_trial.tcl 2>&1 \
	                | tee $(VIEWS_OUT)/trial_$${orient}_$${mode}_$$corner.log || status=1; \
	        done; \
	    done; \
	done; \
	for mode in $(TRIAL_MODES); do \
	    suffix=""; [[ " $(NETLIST_SDC_MODES) " == *" $$mode "* ]] && suffix=_netlist; \
	    for corner in $(TRIAL_CORNERS); do \
	        $(NETLIST_TRIAL_ENV) TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_LIBS="$(NETLIST_TRIAL_LIBS)" \
	            TRIAL_SDC=$(VIEWS_OUT)/$(TOP)_block_$${mode}$${suffix}_$$corner.sdc TRIAL_SPEF=$(VIEWS_OUT)/$(TOP)_$$corner.spef \
	            TRIAL_OUT=$(VIEWS_OUT)/trial/netlist/$$corner $(OPENROAD) -no_splash -exit scripts/top_trial.tcl 2>&1 \
	            | tee $(VIEWS_OUT)/trial_netlist_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# The routed netlist under the instance u_cac of a chip whose ports and
# clocks have names of its own, in each mode and corner, with the chip's
# constraints made from the block's and the instance-context file read
# within the instance. One session reads the file by path prefix instead.
# Four sessions run at a time.
STA       ?= sta
CHIP_ENV   = CHIP_NETLIST=$(VIEWS_OUT)/$(TOP).v CHIP_LIBS="$(NETLIST_TRIAL_LIBS)" \
             CHIP_SPEF=$(VIEWS_OUT)/$(TOP)_$$corner.spef CHIP_BLOCK_SDC=$(VIEWS_OUT)/$(TOP)_block_$${mode}_$$corner.sdc \
             CHIP_CROSSINGS=$(VIEWS_OUT)/crossings_$$mode$$([[ $$mode == shift ]] && echo _hold).tsv \
             CHIP_MODE=$$mode CHIP_CORNER=$$corner
CHIP_RUNS  = func:$(word 1,$(TRIAL_CORNERS)):prefix $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(mode):$(corner):current_instance))

.PHONY: chip-trial check-chip-cases
chip-trial:
	status=0; pids=""; count=0; \
	for run in $(CHIP_RUNS); do \
	    IFS=: read -r mode corner apply <<<"$$run"; \
	    $(CHIP_ENV) CHIP_INSTANCE_SDC=$(VIEWS_OUT)/$(TOP)_instance_$$mode.sdc CHIP_APPLY=$$apply \
	        CHIP_OUT=$(VIEWS_OUT)/chip/$${apply}_$${mode}_$$corner $(STA) -no_splash -exit scripts/chip_trial.tcl \
	        >$(VIEWS_OUT)/chip_$${apply}_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    count=$$((count + 1)); \
	    if [[ $$count -eq 4 ]]; then for pid in $$pids; do wait $$pid || status=1; done; pids=""; count=0; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "chip trial: (PASS|FAIL$$)|worst" $(VIEWS_OUT)/chip_*.log; \
	test $$status -eq 0

# The chip trial without the instance-context files must fail at the block's
# crossing, reset and output points alone in each mode and corner, and with
# them must fail on a chip that puts its two clocks in asynchronous groups
check-chip-cases:
	VIEWS_OUT=$(VIEWS_OUT) KIT_LIB_DIR=$(KIT_LIB_DIR) STA=$(STA) tests/cases/run_chip_cases.sh 2>&1 \
	    | tee $(VIEWS_OUT)/chip_cases.log

# The figures that the views measured, and the integration notes' figures of
# compared with them. The comparison must fail on figures whose slow setup is
# 0.4 ns lower, and on a copy of the notes with the worked budget of the slow corner taken from an older latency.
NOTES := doc/integration.rst

.PHONY: figures check-notes check-note-cases renew-notes
figures:
	python3 scripts/views_figures.py $(VIEWS_OUT) $(VIEWS_RUN) $(VIEWS_OUT)/$(TOP)_figures.txt

check-notes:
	python3 scripts/check_note_figures.py $(NOTES) $(VIEWS_OUT)/$(TOP)_figures.txt

# The notes' quoted figures written anew from the views run's figures file
renew-notes:
	python3 scripts/renew_note_figures.py $(NOTES) $(VIEWS_OUT)/$(TOP)_figures.txt

check-note-cases:
	mkdir -p $(VIEWS_OUT)/cases
	awk '$$1 == "fill.func.slow.setup" { printf "%s %+.3f\n", $$1, $$2 - 0.4; next } { print }' \
	    $(VIEWS_OUT)/$(TOP)_figures.txt >$(VIEWS_OUT)/cases/figures_lower_setup.txt
	! cmp -s $(VIEWS_OUT)/$(TOP)_figures.txt $(VIEWS_OUT)/cases/figures_lower_setup.txt
	if python3 scripts/check_note_figures.py $(NOTES) \
	        $(VIEWS_OUT)/cases/figures_lower_setup.txt >$(VIEWS_OUT)/cases/notes_lower_setup.log 2>&1; then \
	    echo "case notes_lower_setup: NOT caught"; exit 1; \
	fi; \
	echo "case notes_lower_setup: failed as expected: $$(grep -c MISMATCH $(VIEWS_OUT)/cases/notes_lower_setup.log) figures differ"
	sed -E 's/3\.5 \+ [0-9.]+ = [0-9.]+ ns/3.5 + 2.360 = 5.860 ns/' $(NOTES) >$(VIEWS_OUT)/cases/integration_old_latency.rst; \
	if cmp -s $(NOTES) $(VIEWS_OUT)/cases/integration_old_latency.rst; then \
	    echo "case notes_old_latency: the copy equals the notes"; exit 1; \
	fi; \
	if python3 scripts/check_note_figures.py $(VIEWS_OUT)/cases/integration_old_latency.rst \
	        $(VIEWS_OUT)/$(TOP)_figures.txt >$(VIEWS_OUT)/cases/notes_old_latency.log 2>&1; then \
	    echo "case notes_old_latency: NOT caught"; exit 1; \
	fi; \
	echo "case notes_old_latency: failed as expected: $$(grep -c MISMATCH $(VIEWS_OUT)/cases/notes_old_latency.log) figures differ"

# The chip's router takes a net to every pin and one across the block on a
# reserved Metal5 track. The open tools' global router widens a block's
# obstructions by the largest spacing of the layer's table (0.6 um on Metal5)
# and so sees no reserved track as free, which is why the flow's router runs
# this trial.
top-route-trial:
	$(TRIAL_ENV) TRIAL_OUT=$(VIEWS_OUT)/trial/route $(PNR_RUN) scripts/top_route_trial.tcl 2>&1 \
	    | tee $(VIEWS_OUT)/trial_route.log

HANDOFF_FILES = $(addprefix $(VIEWS_OUT)/$(TOP),.gds .lef .v _pg.v) \
    $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(VIEWS_OUT)/$(TOP)_block_$(mode)_$(corner).sdc)) \
    $(foreach mode,$(NETLIST_SDC_MODES),$(foreach corner,$(TRIAL_CORNERS),$(VIEWS_OUT)/$(TOP)_block_$(mode)_netlist_$(corner).sdc)) \
    $(foreach mode,$(TRIAL_MODES),$(VIEWS_OUT)/$(TOP)_instance_$(mode).sdc) \
    $(VIEWS_OUT)/$(TOP)_capture_points.txt $(VIEWS_OUT)/$(TOP)_figures.txt \
    $(foreach corner,$(TRIAL_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(VIEWS_OUT)/$(TOP)_$(mode)_$(corner).lib)) \
    $(PINS_FILE) scripts/derive_rules.tcl $(RULES_DIR)/rules.tcl $(RULES_DIR)/rules.rst doc/integration.rst

.PHONY: handoff handoff-cases
handoff:
	HANDOFF_REVISION=$(VIEWS_REVISION) scripts/gather_handoff.sh $(HANDOFF_OUT) $(HANDOFF_FILES)
	$(MAKE) --no-print-directory handoff-cases

# The gathering must refuse the same files without the rule script
handoff-cases:
	mkdir -p $(VIEWS_OUT)/cases
	if HANDOFF_REVISION=$(VIEWS_REVISION) scripts/gather_handoff.sh $(VIEWS_OUT)/cases/handoff \
	        $(filter-out scripts/derive_rules.tcl,$(HANDOFF_FILES)) >$(VIEWS_OUT)/cases/handoff_no_script.log 2>&1; then \
	    echo "case handoff_no_script: NOT caught"; exit 1; \
	fi; \
	echo "case handoff_no_script: failed as expected: $$(tail -n 1 $(VIEWS_OUT)/cases/handoff_no_script.log)"
