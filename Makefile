PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

# A checkout laid anew keeps the build up to date, since inputs whose content is unchanged get back their earlier time.
SETTLED := $(shell $(PYTHON) scripts/settle_mtimes.py)

KIT_MAKE = $(MAKE) -j1 --no-print-directory -f flow/synth/kit.mk
BANK_MAKE = $(MAKE) -j1 --no-print-directory -f flow/flow.mk
TOP_MAKE = $(MAKE) -j1 --no-print-directory -f flow/ris_top/top.mk

BANK_RESULTS_FINAL = build/ris_bank/results/asap7/ris_bank/base
BANK_PLACED = $(BANK_RESULTS_FINAL)/3_place.odb

# TESTS RUN BY CI
# Three lanes side by side, each run in order. The cell list is built first, since two lanes read it.
CI_LANE_SOURCES = model audit unit-bank unit-top bench-power-up early-top
CI_LANE_SIGNOFF = function-bank function-top
CI_LANE_PLACE = bank-place bank-checks early-bank
CI_TESTS = $(CI_LANE_SOURCES) $(CI_LANE_SIGNOFF) $(CI_LANE_PLACE)

.PHONY: test $(CI_TESTS) bench kit
test: kit
	scripts/run_tests.sh "$(CI_LANE_SOURCES)" "$(CI_LANE_SIGNOFF)" "$(CI_LANE_PLACE)"

# REFERENCE MODEL
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/ris_cycle.py

# CELL LIST
kit:
	$(KIT_MAKE) kit

audit:
	$(KIT_MAKE) audit-test

# UNIT BENCHES
unit-bank:
	tests/unit/bank/run.sh

unit-top:
	tests/unit/top/run.sh

# TOP-LEVEL BENCH, OUTSIDE SIGN-OFF
bench:
	tb/run.sh

# The run reg_power_up sets the core side's flops to power-up values by hierarchical name, so it runs on
# the RTL alone and stays out of the sign-off bench, which also runs on netlists.
.PHONY: bench-power-up
bench-power-up:
	BENCH_BUILD=build/tb_power_up tb/run.sh reg_power_up

# SIGN-OFF OF THE SOURCES
function-bank:
	$(SIGNOFF) run signoff/ris_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_ris_bank

function-top:
	$(SIGNOFF) run signoff/ris_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_ris_top

# PARTITION TO GLOBAL PLACEMENT
bank-place: kit
	$(BANK_MAKE) bank-place

bank-checks: bank-place
	$(BANK_MAKE) bank-floorplan-check bank-check-cases

early-bank: bank-place
	$(SIGNOFF) run signoff/ris_bank.toml --early $(BANK_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/ris_bank.early

# TOP SYNTHESIS WITH THE PARTITION AS A BLACK BOX
# CI has no partition views, so the top is synthesized against a port-only copy of ris_bank.
TOP_EARLY_WORK = $(CURDIR)/build/ris_top_early
TOP_EARLY_SYNTH = build/ris_top_early/results/asap7/ris_top/early/1_2_yosys.v
TOP_EARLY_FILES = $(shell $(PYTHON) -c "import json; top = json.load(open('designs/ris_top.json'))['files']; bank = json.load(open('designs/ris_bank.json'))['files']; print(' '.join(f for f in top if f not in bank or f in ('rtl/ris_pkg.sv', 'rtl/ris_clock_gate.sv')))")

early-top: kit
	mkdir -p $(TOP_EARLY_WORK)
	$(PYTHON) scripts/bank_stub.py rtl/ris_bank.sv $(TOP_EARLY_WORK)/ris_bank_stub.sv
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ris_top/config.mk \
	  WORK_HOME=$(TOP_EARLY_WORK) FLOW_VARIANT=early NUM_CORES=4 SYNTH_BLACKBOXES=ris_bank \
	  "VERILOG_FILES=$(abspath $(TOP_EARLY_FILES)) $(TOP_EARLY_WORK)/ris_bank_stub.sv" \
	  BANK_LEF= BANK_SLOW_LIB= BANK_FAST_LIB= $(CURDIR)/$(TOP_EARLY_SYNTH)
	$(SIGNOFF) run signoff/ris_top.toml --early $(TOP_EARLY_SYNTH) -j $(SIGNOFF_CORES) --out build/signoff/ris_top.early

# PROJECT'S OWN CHECKS
CHECKS_MAKE = $(MAKE) -j1 --no-print-directory -f flow/checks.mk

.PHONY: own-checks own-checks-cases
own-checks own-checks-cases:
	$(CHECKS_MAKE) $@

# FULL REBUILD AND SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the project's own checks.
# The top's flow needs only the partition's views, so with -j2 it runs beside the partition's sign-off.
# Each flow runs its own stages one at a time (-j1 on every sub-make).
# A failing sign-off run or check does not stop the later ones. The target fails at the end if any did.
SIGNOFF_FULL_CORES ?= 8
SIGNOFF_STATUS = build/signoff_status
SIGNOFF_LOGS = build/signoff_logs
TOP_RESULTS_FINAL = build/ris_top/results/asap7/ris_top/eco

.PHONY: signoff bank-build top-build signoff-bank signoff-top signoff-checks
signoff: signoff-checks
	@cat $(SIGNOFF_STATUS)/*
	! grep -qv ' 0$$' $(SIGNOFF_STATUS)/*

bank-build: kit
	$(BANK_MAKE) bank-place bank-cts bank-route bank-final bank-views bank-scan-sim bank-scan-sim-case bank-final-check
	$(KIT_MAKE) audit NETLIST=$(BANK_RESULTS_FINAL)/6_final.v

top-build: bank-build
	$(TOP_MAKE) top-place top-cts top-route top-eco top-eco-markers top-eco-markers-case TOP_CORES=8
	$(TOP_MAKE) top-routed-image top-scan-sim top-scan-sim-case top-final-check TOP_VARIANT=eco TOP_CORES=8
	$(KIT_MAKE) audit NETLIST=$(TOP_RESULTS_FINAL)/6_final.v BLOCKS=ris_bank

# The command ends with status 0 on SIGNOFF OPEN as well, so the verdict line is kept too.
signoff-bank: bank-build
	mkdir -p $(SIGNOFF_STATUS) $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/ris_bank.toml -j $(SIGNOFF_FULL_CORES) --record > $(SIGNOFF_LOGS)/ris_bank.log 2>&1; \
	  echo "signoff ris_bank $$?" > $(SIGNOFF_STATUS)/ris_bank; cat $(SIGNOFF_LOGS)/ris_bank.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/ris_bank.log; echo "verdict ris_bank $$?" > $(SIGNOFF_STATUS)/ris_bank_verdict

signoff-top: top-build signoff-bank
	mkdir -p $(SIGNOFF_STATUS) $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/ris_top.toml -j $(SIGNOFF_FULL_CORES) --record > $(SIGNOFF_LOGS)/ris_top.log 2>&1; \
	  echo "signoff ris_top $$?" > $(SIGNOFF_STATUS)/ris_top; cat $(SIGNOFF_LOGS)/ris_top.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/ris_top.log; echo "verdict ris_top $$?" > $(SIGNOFF_STATUS)/ris_top_verdict

signoff-checks: signoff-top
	$(CHECKS_MAKE) -k own-checks; echo "own checks $$?" > $(SIGNOFF_STATUS)/own_checks
	$(CHECKS_MAKE) -k own-checks-cases; echo "own check cases $$?" > $(SIGNOFF_STATUS)/own_check_cases

# HAND-OFF
# Each level's GDS, netlist, extraction, LEF and Liberty views, SDCs by mode, the views' check tables,
# scan chain order, cell-list audit and idle-to-full power figures, with a manifest of checksums.
# It takes the signed-off build as it stands and rebuilds nothing, since the flow's GDS merge always reruns and
# would give the partition a GDS that differs from the signed-off one in its date stamps.
HANDOFF = build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_NEEDS = $(BANK_RESULTS_FINAL)/6_final.gds $(TOP_RESULTS_FINAL)/6_final.gds $(SIGNOFF_STATUS)/own_checks \
  build/checks/power/ris_bank_power.log build/checks/power/ris_top_power.log

define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(addprefix $(3)/$(1),.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF)/$(1)/
	cp $(addprefix $(3)/$(1)_,slow_checks.rpt typical_checks.rpt fast_checks.rpt) $(HANDOFF)/$(1)/
	cp $(addprefix constraints/$(1)_,func.sdc shift.sdc capture.sdc) $(HANDOFF)/$(1)/
	cp $(5)/scan_chains.rpt $(HANDOFF)/$(1)/$(1)_scan_chains.rpt
	$(KIT_MAKE) -s audit NETLIST=$(2)/6_final.v $(4) > $(HANDOFF)/$(1)/$(1)_audit.txt
	grep -A2 '^level ' build/checks/power/$(1)_power.log > $(HANDOFF)/$(1)/$(1)_power.txt
endef

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_NEEDS); do test -s $$file || { echo "handoff: $$file is missing, so run make signoff first"; exit 1; }; done
	$(TOP_MAKE) top-views TOP_CORES=4
	rm -rf $(HANDOFF)
	$(call handoff_level,ris_bank,$(BANK_RESULTS_FINAL),build/ris_bank/views,,build/ris_bank/reports/asap7/ris_bank/base)
	$(call handoff_level,ris_top,$(TOP_RESULTS_FINAL),build/ris_top/views,BLOCKS=ris_bank,build/ris_top/reports/asap7/ris_top/eco)
	{ echo "design ris_top with eight ris_bank partitions"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' with uncommitted changes')"; \
	  echo "run $(HANDOFF_RUN)"; \
	  echo "extraction one set of RC rules serves the slow, typical and fast corners, so each level has one SPEF"; \
	  cat $(SIGNOFF_STATUS)/*; \
	  echo; cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST.tmp
	mv $(HANDOFF)/MANIFEST.tmp $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/*/*_power.txt
