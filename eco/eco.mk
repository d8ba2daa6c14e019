# ==============================================================================
# eco.mk
# Revision B, patched onto a copy of revision A
# ==============================================================================

# Revision B of release 1.2, made by a metal-only change on revision A. The
# Makefile no longer includes this file, since revision C lays the change out
# anew. These rules run at release 1.2's commit 0e8fea6, where rtl/ and tb/
# still hold revision A and the Makefile includes them.
ECO_DIR       := $(BUILD)/eco
ECO_PATCHES   ?= eco/rtl.patch eco/model.patch eco/bench.patch eco/fourstate.patch
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_SOURCES   := $(addprefix $(ECO_DIR)/,$(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES)))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONFIG    := signoff/$(TOP)_eco.toml

.PHONY: eco-sources eco-synth eco-bench-sim ci-eco-function eco-mutants
eco-sources: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO_DIR)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/fourstate/*) design.json $(ECO_PATCHES) eco/relocate.py eco/eco.mk FORCE
	$(STAMP)

# A hunk that lands with an offset or fuzz fails, because the patches are
# written against the frozen tree line for line
$(ECO_DESIGN): $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched/tests
	cp -r rtl tb design.json $(ECO_DIR)/patched/
	cp -r tests/fourstate $(ECO_DIR)/patched/tests/
	for file in $(ECO_PATCHES); do \
	    log=$$(patch -d $(ECO_DIR)/patched -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	        -i $(CURDIR)/$$file 2>&1) || { echo "$$log"; echo "eco: $$file does not apply"; exit 1; }; \
	    echo "$$log"; \
	    if grep -q -e offset -e fuzz <<<"$$log"; then echo "eco: $$file does not apply exactly"; exit 1; fi; \
	done
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/patched/tb $(ECO_DIR)/patched/tests $(ECO_DIR)/
	python3 eco/relocate.py $(ECO_DIR)/patched/design.json $@ $(ECO_DIR)
	rm -rf $(ECO_DIR)/patched

$(ECO_SOURCES): $(ECO_DESIGN) ;

# The copy must fail on a register-file patch whose first hunk lands three
# lines off, and on one whose context no longer matches the frozen RTL
ECO_CASES_DIR := $(BUILD)/eco_cases

.PHONY: eco-cases
eco-cases:
	mkdir -p $(ECO_CASES_DIR)
	sed '0,/^@@ -75,7 +75,7 @@/s//@@ -72,7 +72,7 @@/' eco/rtl.patch >$(ECO_CASES_DIR)/offset.patch
	sed 's/^ \(  localparam logic \[7:0\]  ADDR_STATUS  \)/ \1 /' eco/rtl.patch >$(ECO_CASES_DIR)/context.patch
	status=0; \
	for case in offset context; do \
	    cmp -s eco/rtl.patch $(ECO_CASES_DIR)/$$case.patch && { echo "eco-cases: $$case: no change made"; status=1; continue; }; \
	    if $(MAKE) --no-print-directory eco-sources BUILD=$(ECO_CASES_DIR)/$$case \
	        ECO_PATCHES="$(ECO_CASES_DIR)/$$case.patch eco/model.patch eco/bench.patch" >$(ECO_CASES_DIR)/$$case.log 2>&1; then \
	        echo "eco-cases: $$case: FAIL (the copy was made)"; status=1; \
	    elif grep -q "eco: $(ECO_CASES_DIR)/$$case.patch does not apply" $(ECO_CASES_DIR)/$$case.log; then \
	        echo "eco-cases: $$case: PASS ($$(grep -m 1 '^eco: ' $(ECO_CASES_DIR)/$$case.log))"; \
	    else \
	        echo "eco-cases: $$case: FAIL (no refusal in $(ECO_CASES_DIR)/$$case.log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesis of revision B
# ------------------------------------------------------------------------------

# The synthesis rules of the Makefile, pointed at the copy
eco-synth: $(ECO_SOURCES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_SOURCES="$(ECO_SOURCES)"

# ------------------------------------------------------------------------------
# Bench and sign-off of revision B
# ------------------------------------------------------------------------------

CI_ECO_FUNCTION_DIR := $(BUILD)/signoff/$(TOP)_eco.ci-function
ECO_MUTANTS_DIR     := $(BUILD)/signoff/$(TOP)_eco.mutants

# Every run of the patched bench in the four-state simulator
eco-bench-sim: $(ECO_DESIGN)
	runs=$$(python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); \
	    print(" ".join(a.split("=")[1] for a in d["bench"]["plusargs"]))'); \
	files=$$(python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["bench"]["files"] + d["files"]))'); \
	$(BENCH_SIM_RUN) $(ECO_DIR)/bench_sim "$$runs" $$files

ci-eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(CI_ECO_FUNCTION_DIR)

eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out $(ECO_MUTANTS_DIR)

# ------------------------------------------------------------------------------
# Revision B
# ------------------------------------------------------------------------------

# Revision B is made from revision A's final database by a metal-only change
# from spare cells, with its netlist, DEF and parasitics beside its database,
# and streamed alike
ECO_OUT := $(BUILD)/eco/flow

.PHONY: eco eco-gds
eco:     $(ECO_OUT)/final.odb
eco-gds: $(ECO_OUT)/final.gds

$(ECO_OUT)/eco.sha256: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(BLOCK_DIR)/eco.tcl $(BLOCK_SETUP) \
    $(FUNC_SDC) $(SHIFT_SDC) scripts/route_layers.py FORCE
	$(STAMP)

$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.sha256
	$(FLOW_ENV) ECO_OUT=$(ECO_OUT) $(PNR_RUN) $(BLOCK_DIR)/eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log

$(ECO_OUT)/final.def: $(ECO_OUT)/final.odb ;
$(ECO_OUT)/final.v: $(ECO_OUT)/final.odb ;
$(ECO_OUT)/final.spef: $(ECO_OUT)/final.odb ;

# Its base layers are revision A's, so its Activ and GatPoly fill is copied
# from revision A's GDS, shape for shape, where a new run of the filler
# would take 15 minutes
$(ECO_OUT)/gds.sha256: $(ECO_OUT)/final.def $(FLOW_OUT)/final.gds scripts/stream_gds.py scripts/copy_base_fill.py FORCE
	$(STAMP)

$(ECO_OUT)/final.gds: $(ECO_OUT)/gds.sha256
	$(KLAYOUT) -zz -rd def_file=$(ECO_OUT)/final.def -rd gds_file=$(ECO_OUT)/stream.gds \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd cell_files="$(CELL_GDS)" -rd top=$(TOP) \
	    -r scripts/stream_gds.py 2>&1 | tee $(ECO_OUT)/gds.log
	$(KLAYOUT) -zz -rd gds_file=$@ -rd top=$(TOP) -rd source=$(FLOW_OUT)/final.gds \
	    $(ECO_OUT)/stream.gds -r scripts/copy_base_fill.py 2>&1 | tee -a $(ECO_OUT)/gds.log

# Revision B's own layout checks: reserved tracks, padding and spares of its
# final layout, the clock at the slow corner with the fill, the chip's layers
# in its GDS, and the scan shift through every chain of its netlist
.PHONY: check-eco
check-eco: $(ECO_OUT)/final.odb $(ECO_OUT)/final.gds
	$(CHECK_ENV) CHECK_DEF=$(ECO_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_reserved_tracks.tcl \
	    2>&1 | tee $(ECO_OUT)/check_reserved_final.log
	$(CHECK_ENV) CHECK_DEF=$(ECO_OUT)/final.def $(OPENROAD) -no_splash -exit scripts/check_padding.tcl \
	    2>&1 | tee $(ECO_OUT)/check_padding_final.log
	$(FLOW_ENV) $(CHECK_ENV) CHECK_DEF=$(ECO_OUT)/final.def CHECK_SPARES_USED=$(ECO_OUT)/spares_used.txt \
	    $(OPENROAD) -no_splash -exit scripts/check_spares.tcl 2>&1 | tee $(ECO_OUT)/check_spares_final.log
	$(CLOCK_CHECK_ENV) CHECK_DEF=$(ECO_OUT)/final.def $(PNR_RUN) scripts/check_clock.tcl \
	    2>&1 | tee $(ECO_OUT)/check_clock_final.log
	$(KLAYOUT) -zz -rd gds_file=$(ECO_OUT)/final.gds -rd top=$(TOP) -rd map_file=$(LAYER_MAP) -rd layers="$(CHIP_LAYERS)" \
	    -r scripts/check_chip_layers.py 2>&1 | tee $(ECO_OUT)/check_chip_layers.log
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_OUT)/final.v SCAN_REPORT=$(FLOW_OUT)/place.log \
	    SCAN_DIR=$(BUILD)/scan/eco_final
	python3 scripts/check_clock_wires.py $(FLOW_OUT)/final.def $(ECO_OUT)/final.def 2>&1 \
	    | tee $(ECO_OUT)/check_clock_wires.log
	$(MAKE) --no-print-directory clock-wire-cases

# The clock-wire check must fail on a copy of revision A's layout in which
# one Metal3 wire of a clock net is moved by one track
.PHONY: clock-wire-cases
clock-wire-cases: $(FLOW_OUT)/final.def
	mkdir -p $(BUILD)/eco/cases
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index("+ USE CLOCK"); match = re.compile(r"NEW Metal3 \( (\d+) ").search(text, start); \
	    value = str(int(match.group(1)) + 480); \
	    open(sys.argv[2], "w").write(text[:match.start(1)] + value + text[match.end(1):])' \
	    $(FLOW_OUT)/final.def $(BUILD)/eco/cases/clock_wire_moved.def
	if python3 scripts/check_clock_wires.py $(FLOW_OUT)/final.def $(BUILD)/eco/cases/clock_wire_moved.def \
	        >$(BUILD)/eco/cases/clock_wire_moved.log 2>&1; then \
	    echo "case clock_wire_moved: NOT caught"; exit 1; \
	fi; \
	echo "case clock_wire_moved: failed as expected: $$(tail -n 1 $(BUILD)/eco/cases/clock_wire_moved.log)"

# ------------------------------------------------------------------------------
# Sign-off of revision B
# ------------------------------------------------------------------------------

# Revision B after revision A: its layout by the metal-only change, its own
# checks, its bench and four-state runs, equivalence of its netlist with its
# RTL, and its sign-off with the density rules beside it
ECO_SIGNOFF_DIR    := $(BUILD)/signoff/$(TOP)_eco
ECO_DENSITY_CONFIG := signoff/$(TOP)_eco_density.toml
ECO_DENSITY_DIR    := $(BUILD)/signoff/$(TOP)_eco_density

.PHONY: signoff-eco eco-fourstate
signoff-eco: check-eco eco-synth eco-bench-sim eco-fourstate
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_OUT)/final.v EQUIV_SOURCES="$(ECO_SOURCES)" \
	    EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints EQUIV_DIR=$(BUILD)/equiv/eco_final
	mkdir -p $(dir $(ECO_DENSITY_DIR))
	signoff run $(ECO_DENSITY_CONFIG) --only drc $(DENSITY_ARGS) --out $(ECO_DENSITY_DIR) >$(ECO_DENSITY_DIR).log 2>&1 & \
	density=$$!; \
	status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR) || status=$$?; \
	wait $$density || { echo "signoff: revision B's density run failed ($(ECO_DENSITY_DIR).log)"; status=1; }; \
	tail -n 12 $(ECO_DENSITY_DIR).log; \
	exit $$status

eco-fourstate: $(ECO_DESIGN)
	FOURSTATE_BENCH=$(ECO_DIR)/tests/fourstate/fourstate_tb.sv $(FOURSTATE_RUN) $(ECO_DIR)/fourstate \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
