CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_DIR = $(CHECKS_ROOT)/build/checks
CHECKS_THREADS = 4
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORE_PERIOD_PS = 946.9

# VIEWS
# The sign-off runs write the final views. CHECKS_VIEWS=placed points every check at a database of the
# flow instead (BANK_STAGE and TOP_STAGE, 3_place by default), with netlists written from it and wire
# parasitics estimated from placement.
CHECKS_VIEWS ?= final
SIGNOFF_DIR = $(CHECKS_ROOT)/build/signoff
PLACED_DIR = $(CHECKS_DIR)/placed
BANK_STAGE ?= 3_place
TOP_STAGE ?= 3_place
BANK_RESULTS = $(CHECKS_ROOT)/build/ris_bank/results/asap7/ris_bank/base
TOP_RESULTS = $(CHECKS_ROOT)/build/ris_top/results/asap7/ris_top/base

ifeq ($(CHECKS_VIEWS),placed)
  BANK_NETLIST = $(PLACED_DIR)/ris_bank_$(BANK_STAGE).v
  TOP_NETLIST = $(PLACED_DIR)/ris_top_$(TOP_STAGE).v
  BANK_ODB = $(BANK_RESULTS)/$(BANK_STAGE).odb
  TOP_ODB = $(TOP_RESULTS)/$(TOP_STAGE).odb
  BANK_TIMING_SPEF = $(PLACED_DIR)/ris_bank_$(BANK_STAGE).spef
  TOP_TIMING_SPEF = $(PLACED_DIR)/ris_top_$(TOP_STAGE).spef
  BANK_POWER_SPEF =
  TOP_POWER_SPEF =
  VIEWS_READY = $(BANK_NETLIST) $(TOP_NETLIST)
else
  BANK_NETLIST = $(SIGNOFF_DIR)/ris_bank/layout/final.v
  TOP_NETLIST = $(SIGNOFF_DIR)/ris_top/layout/final.v
  BANK_ODB = $(SIGNOFF_DIR)/ris_bank/layout/final.odb
  TOP_ODB = $(SIGNOFF_DIR)/ris_top/layout/final.odb
  BANK_TIMING_SPEF = $(SIGNOFF_DIR)/ris_bank/parasitics/$$corner.spef
  TOP_TIMING_SPEF = $(SIGNOFF_DIR)/ris_top/parasitics/$$corner.spef
  BANK_POWER_SPEF = $(SIGNOFF_DIR)/ris_bank/parasitics/TT.spef
  TOP_POWER_SPEF = $(SIGNOFF_DIR)/ris_top/parasitics/TT.spef
  VIEWS_READY =
endif

.PHONY: own-checks own-checks-cases flat-timing reset-sim reset-sim-netlist power-ratio gating-share

own-checks: flat-timing reset-sim reset-sim-netlist power-ratio gating-share partition-ir

# PLACED VIEWS
define placed_views
	mkdir -p $(PLACED_DIR)
	PLACED_ODB=$(1) PLACED_NETLIST=$(2) PLACED_SPEF=$(basename $(2)).spef \
	  openroad -no_init -exit $(CHECKS_ROOT)/scripts/placed_views.tcl > $(basename $(2)).log 2>&1
endef

$(PLACED_DIR)/ris_bank_%.v: $(BANK_RESULTS)/%.odb $(CHECKS_ROOT)/scripts/placed_views.tcl
	$(call placed_views,$<,$@)

$(PLACED_DIR)/ris_top_%.v: $(TOP_RESULTS)/%.odb $(CHECKS_ROOT)/scripts/placed_views.tcl
	$(call placed_views,$<,$@)

# FLAT TIMING
# One sta session per mode and corner. A session that crashes leaves no ROW line, which fails the table.
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_MODES = func shift capture
FLAT_CORNERS = SS FF

flat-timing: $(VIEWS_READY)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(CHECKS_THREADS) -n 2 sh -c 'mode=$$0; corner=$$1; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC_DIR=$(CHECKS_ROOT)/constraints \
	    FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_BANK_NETLIST=$(BANK_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_TIMING_SPEF) FLAT_BANK_SPEF=$(BANK_TIMING_SPEF) \
	    sta -no_init -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1' || true
	printf '%-8s %-4s %-10s %10s %6s %-20s %10s %6s %-20s %9s %9s %9s %9s %s\n' mode corner parasitics \
	  "setup ps" viol "setup path" "hold ps" viol "hold path" "core skew" "with OCV" "apb skew" "with OCV" verdict
	cat $(FLAT_DIR)/*.log | awk '$$1 == "ROW" { printf "%-8s %-4s %-10s %10s %6s %-20s %10s %6s %-20s %9s %9s %9s %9s %s\n", \
	  $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12, $$13, $$14, $$15 }'
	grep -h '^FAIL ' $(FLAT_DIR)/*.log || true
	test "$$(cat $(FLAT_DIR)/*.log | grep -c '^ROW ')" -eq 6
	! grep -q '^FLAT TIMING FAIL' $(FLAT_DIR)/*.log
	test "$$(cat $(FLAT_DIR)/*.log | grep -c '^FLAT TIMING PASS$$')" -eq 6

# RESET SIMULATION
# Icarus is four-state. The partition's assertion is a concurrent property that Icarus skips.
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECKS_ROOT)/designs/ris_top.json'))['files']))")
RESET_MODELS = $(CHECKS_ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv $(CHECKS_ROOT)/tb/models/fakeram_256x128.sv
RESET_BENCH = $(CHECKS_ROOT)/scripts/reset_sim.sv
IVERILOG = iverilog -g2012 -gsupported-assertions -s ris_reset_sim

define reset_run
	mkdir -p $(1)
	$(IVERILOG) -o $(1)/sim.vvp $(2) $(RESET_BENCH) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; false; }
	timeout 600 vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1 || { tail -n 20 $(1)/sim.log; false; }
	grep -v '^VCD\|finish called' $(1)/sim.log
endef

reset-sim:
	$(call reset_run,$(CHECKS_DIR)/reset_rtl,$(addprefix $(CHECKS_ROOT)/,$(RTL_FILES)) $(RESET_MODELS))
	grep -qx 'RESET SIM PASS' $(CHECKS_DIR)/reset_rtl/sim.log

# The kit ships Verilog models of the RVT cells only. The LVT and SLVT models are the same
# functions under their own names, generated here into the build folder.
CELL_MODELS = $(CHECKS_DIR)/cell_models
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020

$(CELL_MODELS)/cells_R.v:
	mkdir -p $(CELL_MODELS)
	cat $(foreach file,$(KIT_MODEL_FILES),$(KIT_MODELS)/asap7sc7p5t_$(file).v) > $@

$(CELL_MODELS)/cells_%.v:
	mkdir -p $(CELL_MODELS)
	for file in $(KIT_MODEL_FILES); do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(KIT_MODELS)/asap7sc7p5t_$$file.v | \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; \
	done > $@

reset-sim-netlist: $(VIEWS_READY) $(CELL_MODELS)/cells_R.v $(CELL_MODELS)/cells_L.v $(CELL_MODELS)/cells_SL.v
	$(call reset_run,$(CHECKS_DIR)/reset_netlist,$(CHECKS_ROOT)/rtl/ris_pkg.sv $(CELL_MODELS)/cells_R.v \
	  $(CELL_MODELS)/cells_L.v $(CELL_MODELS)/cells_SL.v $(CHECKS_ROOT)/tb/models/fakeram_256x128.sv \
	  $(BANK_NETLIST) $(TOP_NETLIST))
	grep -qx 'RESET SIM PASS' $(CHECKS_DIR)/reset_netlist/sim.log

# GATING SHARE
GATING_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*)) \
  $(KIT_LIBS)/fakeram_256x128.lib

gating-share: $(VIEWS_READY)
	$(PYTHON) $(CHECKS_ROOT)/scripts/gating_share.py $(BANK_NETLIST) --top ris_bank --liberty $(GATING_LIBS)
	$(PYTHON) $(CHECKS_ROOT)/scripts/gating_share.py $(TOP_NETLIST) --top ris_top --block ris_bank --liberty $(GATING_LIBS)

# POWER RATIO
# The bench's idle run is dumped from 500 ns, well after both resets, to its end. The workload run is
# dumped over the window in which it measures throughput with loading, which it prints.
POWER_DIR = $(CHECKS_DIR)/power
POWER_BENCH = $(POWER_DIR)/obj/ris_top_tb
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECKS_ROOT)/designs/ris_top.json'))['bench']['files']))")
IDLE_START_NS = 500

$(POWER_BENCH): $(addprefix $(CHECKS_ROOT)/,$(RTL_FILES) $(BENCH_FILES)) $(CHECKS_ROOT)/scripts/power_dump.sv $(CHECKS_ROOT)/flow/checks.mk
	mkdir -p $(POWER_DIR)
	cd $(CHECKS_ROOT) && verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -j $(CHECKS_THREADS) \
	  --top-module ris_top_tb -Mdir $(POWER_DIR)/obj -o ris_top_tb \
	  $(RTL_FILES) tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv $(BENCH_FILES) scripts/power_dump.sv \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; false; }

$(POWER_DIR)/idle.vcd: $(POWER_BENCH)
	cd $(CHECKS_ROOT) && $(POWER_BENCH) +test=idle +period_ns=0.9469 +dump_start_ns=$(IDLE_START_NS) +dump_file=$@ \
	  > $(POWER_DIR)/idle.log 2>&1
	grep -qx 'BENCH PASS' $(POWER_DIR)/idle.log

$(POWER_DIR)/workload.vcd: $(POWER_BENCH)
	cd $(CHECKS_ROOT) && $(POWER_BENCH) +test=workload +period_ns=0.9469 > $(POWER_DIR)/workload_window.log 2>&1
	grep -qx 'BENCH PASS' $(POWER_DIR)/workload_window.log
	start=$$(awk '$$1 == "FIGURE" && $$2 == "measure_start_ns" { print $$3 }' $(POWER_DIR)/workload_window.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "measure_end_ns" { print $$3 * 1000 }' $(POWER_DIR)/workload_window.log); \
	test -n "$$start" && test -n "$$end" && \
	cd $(CHECKS_ROOT) && $(POWER_BENCH) +test=workload +period_ns=0.9469 +dump_start_ns=$$start +dump_file=$@.full \
	  > $(POWER_DIR)/workload.log 2>&1 && \
	grep -qx 'BENCH PASS' $(POWER_DIR)/workload.log && \
	awk -v end=$$end '/^#[0-9]+$$/ { if (substr($$0, 2) + 0 > end) { print "#" end; exit } } { print }' $@.full > $@
	rm -f $@.full

# Arguments: level, netlist, scope in the dump, database, SPEF, extra idle activity, file stem
define power_level
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_ratio.py $(POWER_DIR)/idle.vcd --netlist $(2) --scope $(3) \
	  --period-ps $(CORE_PERIOD_PS) --out $(POWER_DIR)/$(7)_idle.tcl
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_ratio.py $(POWER_DIR)/workload.vcd --netlist $(2) --scope $(3) \
	  --period-ps $(CORE_PERIOD_PS) --out $(POWER_DIR)/$(7)_full.tcl
	cat $(6) /dev/null >> $(POWER_DIR)/$(7)_idle.tcl
	cd $(CHECKS_ROOT) && POWER_LEVEL=$(1) POWER_SCOPE=$(3) POWER_ODB=$(4) POWER_SPEF=$(5) \
	  POWER_SDC=constraints/$(1)_func.sdc POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd POWER_FULL_VCD=$(POWER_DIR)/workload.vcd \
	  POWER_IDLE_ACTIVITY=$(POWER_DIR)/$(7)_idle.tcl POWER_FULL_ACTIVITY=$(POWER_DIR)/$(7)_full.tcl \
	  openroad -no_init -exit scripts/power_ratio.tcl > $(POWER_DIR)/$(7)_power.log 2>&1; status=$$?; \
	  grep -E '^(level|ris_|FAIL|POWER)|mW, ' $(POWER_DIR)/$(7)_power.log; exit $$status
endef

power-ratio: $(VIEWS_READY) $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	grep -h 'FIGURE measure_' $(POWER_DIR)/workload_window.log
	$(call power_level,ris_bank,$(BANK_NETLIST),ris_top_tb/dut/u_bank0,$(BANK_ODB),$(BANK_POWER_SPEF),,ris_bank)
	$(call power_level,ris_top,$(TOP_NETLIST),ris_top_tb/dut,$(TOP_ODB),$(TOP_POWER_SPEF),,ris_top)

# CHECKS ON BAD INPUTS
# Each case must fail with exactly the FAIL lines that it lists.
CASES = $(CHECKS_ROOT)/tests/cases
CASE_DIR = $(CHECKS_DIR)/cases
define expect_failures
	sed -n 's/^[#/]* expect: //p' $(1) | sort > $(2).expected
	grep '^FAIL ' $(2) | sort > $(2).found
	diff $(2).expected $(2).found
endef

own-checks-cases: flat-timing-case reset-sim-case gating-share-case power-ratio-case partition-ir-case

.PHONY: flat-timing-case reset-sim-case gating-share-case power-ratio-case

flat-timing-case: $(VIEWS_READY)
	mkdir -p $(CASE_DIR)
	sed -f $(CASES)/flat_timing_unknown_cell.sed $(BANK_NETLIST) > $(CASE_DIR)/ris_bank_unknown_cell.v
	test "$$(grep -c '^ unknown_cell ' $(CASE_DIR)/ris_bank_unknown_cell.v)" -eq 1
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC_DIR=$(CHECKS_ROOT)/constraints \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_BANK_NETLIST=$(CASE_DIR)/ris_bank_unknown_cell.v FLAT_TOP_SPEF= FLAT_BANK_SPEF= \
	  sta -no_init -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(CASE_DIR)/flat_timing.log 2>&1
	$(call expect_failures,$(CASES)/flat_timing_unknown_cell.sed,$(CASE_DIR)/flat_timing.log)
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC_DIR=$(CASES)/flat_timing_bad \
	  FLAT_TOP_NETLIST=$(CASES)/flat_timing_bad/ris_top.v FLAT_BANK_NETLIST=$(CASES)/flat_timing_bad/ris_bank.v \
	  FLAT_TOP_SPEF= FLAT_BANK_SPEF= \
	  sta -no_init -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(CASE_DIR)/flat_timing_bad.log 2>&1
	$(call expect_failures,$(CASES)/flat_timing_bad/ris_top_func.sdc,$(CASE_DIR)/flat_timing_bad.log)

reset-sim-case:
	rm -rf $(CASE_DIR)/reset_rtl
	mkdir -p $(CASE_DIR)/reset_rtl
	cp -r $(CHECKS_ROOT)/rtl $(CASE_DIR)/reset_rtl/
	patch -p1 -d $(CASE_DIR)/reset_rtl < $(CASES)/reset_sim_head_valid.patch
	$(call reset_run,$(CASE_DIR)/reset_sim,$(addprefix $(CASE_DIR)/reset_rtl/,$(RTL_FILES)) $(RESET_MODELS))
	! grep -qx 'RESET SIM PASS' $(CASE_DIR)/reset_sim/sim.log
	$(call expect_failures,$(CASES)/reset_sim_head_valid.patch,$(CASE_DIR)/reset_sim/sim.log)

gating-share-case:
	mkdir -p $(CASE_DIR)
	! $(PYTHON) $(CHECKS_ROOT)/scripts/gating_share.py $(CASES)/gating_share_bad.v --top gating_case \
	  --liberty $(GATING_LIBS) > $(CASE_DIR)/gating_share.log
	cat $(CASE_DIR)/gating_share.log
	$(call expect_failures,$(CASES)/gating_share_bad.v,$(CASE_DIR)/gating_share.log)

power-ratio-case: $(VIEWS_READY) $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	mkdir -p $(CASE_DIR)
	! $(MAKE) -f $(CHECKS_ROOT)/flow/checks.mk --no-print-directory power-ratio-bank-case > $(CASE_DIR)/power_ratio.log 2>&1
	$(call expect_failures,$(CASES)/power_ratio_busy_idle.tcl,$(CASE_DIR)/power_ratio.log)

.PHONY: power-ratio-bank-case
power-ratio-bank-case:
	$(call power_level,ris_bank,$(BANK_NETLIST),ris_top_tb/dut/u_bank0,$(BANK_ODB),$(BANK_POWER_SPEF),$(CASES)/power_ratio_busy_idle.tcl,case)

include $(CHECKS_ROOT)/flow/ir_checks.mk
