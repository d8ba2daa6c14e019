# ==============================================================================
# eco.mk
# Revision B, patched onto a copy of revision A
# ==============================================================================

# Revision A in rtl/ and tb/ is frozen. Revision B is the same tree with the
# patches below applied in build/eco, and synthesized there on its own.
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
