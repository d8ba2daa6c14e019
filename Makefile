# ==============================================================================
# Makefile
# Build and check targets of mayapple_cac
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

TOP      := mayapple_cac
BUILD    := build
CORR_WIN ?= 6

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
RTL_SOURCES := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))

SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNC_SDC       := constraints/$(TOP)_func.sdc
SHIFT_SDC      := constraints/$(TOP)_shift.sdc

.PHONY: all synth equiv early-synth
all: synth

# A failed recipe leaves no half-written target behind
.DELETE_ON_ERROR:

# A stamp holds the hashes of its prerequisites and is rewritten only when one
# of them changes, so that a step follows the content of its inputs and not
# their dates
STAMP = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) >$@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# Rewritten only when CORR_WIN changes, so that a new value resynthesizes
$(SYNTH_DIR)/corr_win: FORCE
	@mkdir -p $(@D)
	@echo $(CORR_WIN) | cmp -s - $@ || echo $(CORR_WIN) >$@

$(SYNTH_DIR)/inputs.sha256: $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_DIR)/corr_win FORCE
	$(STAMP)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FUNC_SDC) CORR_WIN=$(CORR_WIN) \
	    $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------

# Any netlist of the design can be given, for example a placed one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/hints
EQUIV_DIR     ?= $(BUILD)/equiv/$(notdir $(basename $(EQUIV_NETLIST)))
EQUIV_SOURCES ?= $(RTL_SOURCES)

equiv: $(EQUIV_NETLIST)
	EQUIV_SOURCES="$(EQUIV_SOURCES)" CORR_WIN=$(CORR_WIN) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_HINTS) $(EQUIV_DIR)

# ------------------------------------------------------------------------------
# Early sign-off of the constraints
# ------------------------------------------------------------------------------

EARLY_SYNTH_DIR := $(BUILD)/signoff/$(TOP).early-synth

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(EARLY_SYNTH_DIR)

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Physical design
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Timing exceptions
# ------------------------------------------------------------------------------

# Each mode is timed once as it stands, once without each exception and once
# with each path exception alone, on the final netlist at the slow corner. No
# parasitics are read, because which checks an exception touches does not
# depend on them. Every record is a session of one thread, four at a time.
EXCEPTION_DIR       ?= $(BUILD)/exceptions
EXCEPTION_NETLIST   ?= $(FLOW_OUT)/final.v
EXCEPTION_MODES     ?= func shift
EXCEPTION_SDC_func  ?= $(FUNC_SDC)
EXCEPTION_SDC_shift ?= $(SHIFT_SDC)
EXCEPTION_JOBS      ?= 4
EXCEPTION_ENV        = COVER_LEFS="$(LAYOUT_LEFS)" COVER_LIBS="$(SLOW_LIBS)" COVER_NETLIST=$(EXCEPTION_NETLIST)
EXCEPTION_RECORDS    = $(patsubst %.sdc,%.tsv,$(wildcard $(addprefix $(EXCEPTION_DIR)/,$(addsuffix /*.sdc,$(EXCEPTION_MODES)))))

.PHONY: exception-cover exception-records exception-cover-cases
exception-cover: $(EXCEPTION_NETLIST)
	$(foreach mode,$(EXCEPTION_MODES),tclsh scripts/exception_cover.tcl variants $(mode) $(EXCEPTION_SDC_$(mode)) \
	    $(EXCEPTION_DIR)/$(mode) &&) true
	$(MAKE) --no-print-directory -j $(EXCEPTION_JOBS) exception-records EXCEPTION_DIR=$(EXCEPTION_DIR) \
	    EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) EXCEPTION_MODES="$(EXCEPTION_MODES)"
	status=0; \
	for mode in $(EXCEPTION_MODES); do \
	    tclsh scripts/exception_cover.tcl compare $$mode $(EXCEPTION_DIR)/$$mode $(EXCEPTION_DIR)/cover_$$mode.txt || status=1; \
	done; \
	exit $$status

exception-records: $(EXCEPTION_RECORDS)

$(EXCEPTION_DIR)/%.tsv: $(EXCEPTION_DIR)/%.sdc $(EXCEPTION_NETLIST) scripts/exception_record.tcl
	@echo "exception-records: $@"
	@$(EXCEPTION_ENV) COVER_SDC=$< COVER_OUT=$@ $(OPENROAD) -no_splash -exit -threads 1 scripts/exception_record.tcl \
	    >$(@:.tsv=.log) 2>&1

# The cover check must pass the functional constraints and fail on a copy
# whose crossing bound starts at every input, and on one whose crossing false
# path has lost -hold
exception-cover-cases: $(EXCEPTION_NETLIST)
	EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) CASES_OUT=$(EXCEPTION_DIR)/cases FUNC_SDC=$(FUNC_SDC) \
	    tests/cases/run_exception_cases.sh

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# The RTL as the design description lists it, and the faults that the
# simulation must catch
DESIGN_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_DIR    := $(BUILD)/fourstate
FOURSTATE_FAULTS := tests/faults/resample_out_valid_no_reset.patch

.PHONY: fourstate fourstate-faults
fourstate:
	$(FOURSTATE_RUN) $(FOURSTATE_DIR) $(DESIGN_FILES)

fourstate-faults:
	FOURSTATE_RUN=$(FOURSTATE_RUN) FOURSTATE_FILES="$(DESIGN_FILES)" FAULTS_OUT=$(FOURSTATE_DIR)/faults \
	    tests/faults/run_fourstate_faults.sh $(FOURSTATE_FAULTS)

# ------------------------------------------------------------------------------
# The testbench in the four-state simulator
# ------------------------------------------------------------------------------

# Each run of the bench, with the design's assertions judged; the bad cases are
# copies of the RTL whose resampler asserts a false pixel order, and whose
# solver lets a positive coefficient past its range
BENCH_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS       := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SIM_DIR    := $(BUILD)/bench_sim
BENCH_SIM_FAULTS := tests/faults/resample_false_assertion.patch tests/faults/solver_positive_range.patch

.PHONY: bench-sim bench-sim-faults
bench-sim:
	$(BENCH_SIM_RUN) $(BENCH_SIM_DIR) "$(BENCH_RUNS)" $(BENCH_FILES) $(DESIGN_FILES)

bench-sim-faults:
	BENCH_SIM_RUN=$(BENCH_SIM_RUN) BENCH_FILES="$(BENCH_FILES)" DESIGN_FILES="$(DESIGN_FILES)" \
	    FAULTS_OUT=$(BENCH_SIM_DIR)/faults tests/faults/run_bench_faults.sh $(BENCH_SIM_FAULTS)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# A stitched netlist, the placed one unless given, and the flow log that
# reports its chain lengths. An empty SCAN_REPORT takes the lengths from the
# netlist alone, and the bad cases need the report.
SCAN_NETLIST ?= $(FLOW_OUT)/place.v
SCAN_REPORT  ?= $(dir $(SCAN_NETLIST))place.log
SCAN_DIR     ?= $(BUILD)/scan/$(notdir $(basename $(SCAN_NETLIST)))

.PHONY: scan-shift scan-shift-cases
scan-shift: $(SCAN_NETLIST)
	SCAN_SHIFT_RUN=$(SCAN_SHIFT_RUN) tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_REPORT)

scan-shift-cases: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_CASES_OUT=$(SCAN_DIR)/cases \
	    SCAN_SHIFT_RUN=$(SCAN_SHIFT_RUN) tests/cases/run_scan_cases.sh

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The committed feed points of the chip's TopMetal2 grid, rewritten from the
# final layout's TopMetal1 stripes, and the generator's bad cases. The layout is
# not a prerequisite, so that this never starts the flow.
FEED_TOML := signoff/$(TOP).feed.toml

.PHONY: feed-points feed-cases
feed-points:
	python3 scripts/feed_points.py $(FLOW_OUT)/final.def $(FEED_TOML)

feed-cases:
	FEED_CASES_OUT=$(BUILD)/feed_cases tests/cases/run_feed_cases.sh

# The committed feed points must be the ones that the final layout gives
.PHONY: check-feed
check-feed: $(FLOW_OUT)/final.odb
	mkdir -p $(BUILD)/feed
	python3 scripts/feed_points.py $(FLOW_OUT)/final.def $(BUILD)/feed/$(TOP).feed.toml
	cmp $(FEED_TOML) $(BUILD)/feed/$(TOP).feed.toml

# ------------------------------------------------------------------------------
# Register names in the RTL comparison
# ------------------------------------------------------------------------------

# A small design whose one-bit arrays are declared [2], [1:0] and packed, each
# synthesized and read as the sign-off's RTL comparison reads it. Declared
# [2], element 0 of the RTL reading is bit 1, while synthesis names the
# register by its element, so that case must fail.
.PHONY: pairing-cases
pairing-cases:
	CASE_SYNTH_RUN="$(CASE_SYNTH_RUN)" tests/cases/run_pairing_cases.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench on the RTL with its coverage and mutants, then the flow through placement with
# its checks, and the checks' own bad cases
CI_FUNCTION_DIR := $(BUILD)/signoff/$(TOP).ci-function

.PHONY: ci ci-function ci-exceptions
ci: ci-function bench-sim bench-sim-faults ci-flow check-cases fourstate fourstate-faults scan-shift \
    scan-shift-cases feed-cases check-chip-layer-cases pairing-cases ci-exceptions

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_FUNCTION_DIR)

# The exception cover and its bad cases on the placed netlist
ci-exceptions: $(FLOW_OUT)/place.v
	$(MAKE) exception-cover EXCEPTION_NETLIST=$(FLOW_OUT)/place.v EXCEPTION_DIR=$(BUILD)/exceptions_place
	$(MAKE) exception-cover-cases EXCEPTION_NETLIST=$(FLOW_OUT)/place.v EXCEPTION_DIR=$(BUILD)/exceptions_place

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole build to GDS, the project's own checks, then the sign-off command.
# The kit's density rules run beside it on the same GDS, under a configuration
# of their own, and a density rule that fails and is not pending fails the
# target.
SIGNOFF_DIR    := $(BUILD)/signoff/$(TOP)
DENSITY_CONFIG := signoff/$(TOP)_density.toml
DENSITY_DIR    := $(BUILD)/signoff/$(TOP)_density

SIGNOFF_ARGS ?= -j 8
DENSITY_ARGS ?= -j 2

.PHONY: signoff density-drc
signoff: gds check-layout check-clock check-final check-feed check-chip-layers fourstate bench-sim scan-shift \
    exception-cover
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_OUT)/final.v SCAN_REPORT=$(FLOW_OUT)/place.log
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_OUT)/final.v
	mkdir -p $(dir $(DENSITY_DIR))
	signoff run $(DENSITY_CONFIG) --only drc $(DENSITY_ARGS) --out $(DENSITY_DIR) >$(DENSITY_DIR).log 2>&1 & \
	density=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || status=$$?; \
	wait $$density || { echo "signoff: the density run failed ($(DENSITY_DIR).log)"; status=1; }; \
	tail -n 12 $(DENSITY_DIR).log; \
	exit $$status

density-drc: $(FLOW_OUT)/final.gds
	signoff run $(DENSITY_CONFIG) --only drc $(DENSITY_ARGS) --out $(DENSITY_DIR)
