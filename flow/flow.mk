# ==============================================================================
# flow.mk
# Physical design targets of mayapple_cac
# ==============================================================================

FLOW_OUT    := $(BUILD)/flow
RULES_DIR   := $(BUILD)/rules
RULES_TCL   := $(RULES_DIR)/rules.tcl
BLOCK_DIR   := flow/$(TOP)
FLOW_LIB    := $(wildcard flow/lib/*.tcl)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(RULES_TCL)

OPENROAD ?= openroad

# The flow's and sign-off's copies of the kit's LEF
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS     = $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_LEF_DIR)/sg13g2_stdcell.lef \
                  $(LAYOUT_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
           FLOW_RULES=$(RULES_TCL) FLOW_THREADS=$(PNR_THREADS)
CHECK_ENV = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_RULES=$(RULES_TCL)

.PHONY: rules floorplan pdn place clock place-picture check-layout check-reserved check-padding \
        check-floorplan check-cases early-place ci-flow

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

# Inputs of each stage, hashed into its stamp
$(FLOW_OUT)/floorplan.sha256: $(SYNTH_NETLIST) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_SETUP)
$(FLOW_OUT)/pdn.sha256:       $(FLOW_OUT)/floorplan.odb $(BLOCK_DIR)/pdn.tcl $(BLOCK_SETUP)
$(FLOW_OUT)/place.sha256:     $(FLOW_OUT)/pdn.odb $(BLOCK_DIR)/place.tcl $(BLOCK_SETUP) $(FUNC_SDC)
$(FLOW_OUT)/clock.sha256:     $(FLOW_OUT)/place.odb $(BLOCK_DIR)/clock.tcl $(BLOCK_SETUP) $(FUNC_SDC)

$(FLOW_OUT)/%.sha256: FORCE
	$(STAMP)

$(FLOW_OUT)/%.odb: $(FLOW_OUT)/%.sha256
	$(FLOW_ENV) $(PNR_RUN) $(BLOCK_DIR)/$*.tcl 2>&1 | tee $(FLOW_OUT)/$*.log

# The placement stage also writes its DEF and netlist
$(FLOW_OUT)/place.def $(FLOW_OUT)/place.v: $(FLOW_OUT)/place.odb ;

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
	$(MAKE) eqcheck EQUIV_NETLIST=$(FLOW_OUT)/place.v
