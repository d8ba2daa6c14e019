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

OPENROAD ?= openroad

# The flow's and sign-off's copies of the kit's LEF
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS     = $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_LEF_DIR)/sg13g2_stdcell.lef \
                  $(LAYOUT_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
           FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_RULES=$(RULES_TCL) FLOW_THREADS=$(PNR_THREADS) \
           FLOW_HOOKS=$(PNR_HOOKS)
CHECK_ENV = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_RULES=$(RULES_TCL)

# The kit's slow corner, the platform's wire values and extraction rules, for
# the clock check
KIT_LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS      = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_CHECK_ENV = $(CHECK_ENV) CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(FUNC_SDC) \
                  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_EXTRACTION=$(PLATFORM_DIR)/rcx_patterns.rules \
                  CHECK_SIGNAL_LAYERS=Metal2-Metal5

# The kit's layouts of the cells and the SRAM, merged into the GDS
KLAYOUT   ?= klayout
CELL_GDS   = $(KIT_LIB_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_LIB_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: rules floorplan pdn place clock repair groute route antenna fill density final gds place-picture \
        check-layout check-reserved check-padding check-floorplan check-cases early-place ci-flow \
        check-clock check-final check-clock-cases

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
$(FLOW_OUT)/floorplan.sha256: $(SYNTH_NETLIST) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_SETUP)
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

check-layout: check-reserved check-padding check-floorplan

# The reserved tracks are checked once the grid stands, and again when placed
check-reserved: $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/place.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/pdn.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl

check-padding: $(FLOW_OUT)/place.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def $(OPENROAD) -no_splash -exit scripts/check_padding.tcl

check-floorplan: $(FLOW_OUT)/place.odb
	$(FLOW_ENV) $(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/place.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Insertion delay, skew and trunk layers of the pixel clock, on the clocked
# layout and on the final one
check-clock: $(FLOW_OUT)/clock.odb $(FLOW_OUT)/final.odb
	$(CLOCK_CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/clock.def $(OPENROAD) -no_splash -exit scripts/check_clock.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_clock_clocked.log
	$(CLOCK_CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_clock.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_clock_final.log

# Reserved tracks and padding of the final layout
check-final: $(FLOW_OUT)/final.odb
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_reserved_final.log
	$(CHECK_ENV) CHECK_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_padding.tcl \
	    2>&1 | tee $(FLOW_OUT)/check_padding_final.log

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

# GDS, LEF abstract, netlists, SPEF and each mode's SDC from one session, then
# a Liberty timing model for each corner in a session of its own. The models
# read the functional constraints without their set_driving_cell lines.
VIEWS_OUT     := $(BUILD)/views
VIEWS_CORNERS := slow typ fast
VIEWS_ENV      = $(FLOW_ENV) VIEWS_OUT=$(VIEWS_OUT) VIEWS_MODEL_SDC=$(VIEWS_OUT)/model.sdc

.PHONY: views
views: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)
	cp $(FLOW_OUT)/final.gds $(VIEWS_OUT)/$(TOP).gds
	grep -v '^set_driving_cell' $(FUNC_SDC) >$(VIEWS_OUT)/model.sdc
	$(VIEWS_ENV) VIEWS_PART=common $(PNR_RUN) $(BLOCK_DIR)/views.tcl 2>&1 | tee $(VIEWS_OUT)/common.log
	for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) VIEWS_PART=$$corner $(PNR_RUN) $(BLOCK_DIR)/views.tcl 2>&1 | tee $(VIEWS_OUT)/$$corner.log \
	        || exit 1; \
	done
	ls -l $(VIEWS_OUT)
