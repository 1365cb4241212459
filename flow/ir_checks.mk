# PARTITION DROP
# The partition is fed only where the top's vias land on its supply pins, once for each of its positions.
IR_DIR = $(CHECKS_DIR)/ir
IR_SUPPLY = 0.7
IR_SCOPE = ris_top_tb/dut
IR_VCD ?= $(POWER_DIR)/workload.vcd
IR_TOP_ODB ?= $(TOP_ODB)
IR_TOP_NETLIST ?= $(TOP_NETLIST)
IR_BANK_ODB ?= $(BANK_ODB)
IR_BANK_NETLIST ?= $(BANK_NETLIST)
IR_BANK_SPEF ?= $(BANK_POWER_SPEF)
IR_BANKS = $(shell sed -n 's/^ *ris_bank \([^ ]*\) .*/\1/p' $(IR_TOP_NETLIST) 2> /dev/null)
IR_SUMMARY = awk '/^(partition|position) / { table = 1 } table || /^(standard cells|partitions:|mesh layers|load:|FAIL )/'

.PHONY: partition-ir partition-ir-case

# The partition's activity is taken from each of its instances in the workload dump.
define partition_ir_inputs
	rm -rf $(1)
	mkdir -p $(1)/activity
	$(PYTHON) $(CHECKS_ROOT)/scripts/ir_inputs.py --limits $(CHECKS_ROOT)/signoff/ris_bank.limits.toml --macros \
	  --out $(1)/inputs.tcl
	test -n "$(IR_BANKS)"
	for bank in $(IR_BANKS); do \
	  $(PYTHON) $(CHECKS_ROOT)/scripts/power_ratio.py $(IR_VCD) --netlist $(IR_BANK_NETLIST) --scope $(IR_SCOPE)/$$bank \
	    --period-ps $(CORE_PERIOD_PS) --out $(1)/activity/$$bank.tcl > $(1)/activity/$$bank.log \
	    || { cat $(1)/activity/$$bank.log; exit 1; }; \
	done
endef

define partition_ir_run
	(cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) IR_SUPPLY=$(IR_SUPPLY) IR_OUT_DIR=$(1) IR_INPUTS=$(1)/inputs.tcl \
	  IR_ODB=$(IR_BANK_ODB) IR_SPEF=$(IR_BANK_SPEF) IR_SDC=constraints/ris_bank_func.sdc IR_TOP_ODB=$(IR_TOP_ODB) \
	  IR_SCOPE=$(IR_SCOPE) IR_VCD=$(IR_VCD) IR_ACTIVITY_DIR=$(1)/activity \
	  openroad -no_init -exit scripts/partition_ir.tcl > $(1)/partition_ir.log 2>&1)
endef

partition-ir: $(VIEWS_READY) $(IR_VCD)
	$(call partition_ir_inputs,$(IR_DIR)/partition)
	$(call partition_ir_run,$(IR_DIR)/partition); status=$$?; $(IR_SUMMARY) $(IR_DIR)/partition/partition_ir.log; \
	  exit $$status

# CHECKS ON BAD INPUTS
partition-ir-case: $(VIEWS_READY) $(IR_VCD)
	$(call partition_ir_inputs,$(CASE_DIR)/partition_ir)
	cat $(CASES)/partition_ir_twentyfold_sram.tcl >> $(CASE_DIR)/partition_ir/inputs.tcl
	! $(call partition_ir_run,$(CASE_DIR)/partition_ir)
	$(IR_SUMMARY) $(CASE_DIR)/partition_ir/partition_ir.log
	$(call expect_failures,$(CASES)/partition_ir_twentyfold_sram.tcl,$(CASE_DIR)/partition_ir/partition_ir.log)
