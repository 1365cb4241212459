FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# PARTITION RIS_BANK
BANK_WORK = $(FLOW_ROOT)/build/ris_bank
BANK_REPORTS = $(BANK_WORK)/reports/asap7/ris_bank/base
BANK_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/ris_bank/config.mk \
  WORK_HOME=$(BANK_WORK) \
  NUM_CORES=8

.PHONY: bank-synth bank-floorplan bank-place bank-floorplan-check bank-image

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-place:
	$(BANK_ORFS) place
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_place CHECK_ODB=3_place.odb

bank-floorplan-check: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan CHECK_ODB=3_place.odb

# CLOCK TREE, ROUTING AND FINISH
BANK_RESULTS = $(BANK_WORK)/results/asap7/ris_bank/base
.PHONY: bank-cts bank-route bank-final bank-gds-check bank-routed-image
bank-cts:
	$(BANK_ORFS) cts

bank-route:
	$(BANK_ORFS) route

bank-final:
	$(BANK_ORFS) finish
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk bank-gds-check

bank-gds-check: $(BANK_REPORTS)/6_gds_vias.txt
$(BANK_REPORTS)/6_gds_vias.txt: $(BANK_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/common/gds_vias.py
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/common/gds_vias.py $< > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

# A stream without its V2 cuts must fail the same check.
.PHONY: bank-gds-check-case
bank-gds-check-case: $(BANK_RESULTS)/6_final.gds
	mkdir -p $(BANK_WORK)/cases
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/gds_without_vias.py $< $(BANK_WORK)/cases/6_final_without_v2.gds
	! $(PYTHON_EXE) $(FLOW_ROOT)/flow/common/gds_vias.py $(BANK_WORK)/cases/6_final_without_v2.gds > $(BANK_WORK)/cases/gds_vias.log
	grep -q '^FAIL no V2 cuts' $(BANK_WORK)/cases/gds_vias.log

# Utilization, macro places, pins and scan chains of the routed partition.
.PHONY: bank-final-check
bank-final-check:
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan CHECK_ODB=6_final.odb

# VIEWS FOR THE TOP
# Every view comes from one stage, 6_final unless BANK_VIEW_STAGE names an earlier routed one.
BANK_VIEWS = $(BANK_WORK)/views
BANK_VIEW_STAGE ?= 6_final
BANK_VIEW_SPEF = $(if $(filter 6_final,$(BANK_VIEW_STAGE)),6_final.spef)
BANK_VIEW_FILES = $(BANK_VIEWS)/ris_bank.lef $(addprefix $(BANK_VIEWS)/ris_bank_,$(addsuffix .lib,slow fast typical))
BANK_VIEW_INPUTS = $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb $(FLOW_ROOT)/constraints/ris_bank_flow.sdc \
  $(FLOW_ROOT)/flow/common/write_views.tcl $(FLOW_ROOT)/flow/common/view_checks.tcl
BANK_VIEW_RUN = RIS_TIMING_VIEW=1 $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_views.tcl \
  VIEW_ODB=$(BANK_VIEW_STAGE).odb VIEW_SPEF=$(BANK_VIEW_SPEF) VIEW_DIR=$(BANK_VIEWS)

.PHONY: bank-views
bank-views: $(BANK_VIEWS)/READY

$(BANK_VIEWS)/READY: $(BANK_VIEW_FILES)
	echo "Views of ris_bank from $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb" > $(BANK_VIEWS)/SOURCE.txt
	echo "Parasitics: $(or $(BANK_VIEW_SPEF),extracted in each view session from the routed database)" >> $(BANK_VIEWS)/SOURCE.txt
	touch $@

$(BANK_VIEWS)/ris_bank.lef $(BANK_VIEWS)/ris_bank_slow.lib &: $(BANK_VIEW_INPUTS)
	$(BANK_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow VIEW_CORNER=slow VIEW_LEF=1

$(BANK_VIEWS)/ris_bank_fast.lib: $(BANK_VIEW_INPUTS)
	$(BANK_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast VIEW_CORNER=fast

# The flow defines no typical corner, so its Liberty list is given here.
BANK_TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
$(BANK_VIEWS)/ris_bank_typical.lib: $(BANK_VIEW_INPUTS)
	$(BANK_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_typical VIEW_CORNER=typical VIEW_LIB_FILES="$(BANK_TYPICAL_LIBS)"

# ROUTED PICTURE
bank-routed-image: $(BANK_WORK)/ris_bank_routed.png
$(BANK_WORK)/ris_bank_routed.png: $(BANK_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/common/gds_image.py
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/common/gds_image.py $< $@

# SCAN SHIFT SIMULATION
BANK_SIM = $(BANK_WORK)/scan_sim
BANK_SIM_NETLIST ?= $(BANK_RESULTS)/6_final.v
BANK_SCAN_SIM = $(PYTHON_EXE) $(FLOW_ROOT)/scripts/scan_shift_sim.py \
  --chains $(BANK_REPORTS)/scan_chains.rpt --libs "$(BANK_SIM_LIBS)"
BANK_SIM_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_[LRS]*VT_TT_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: bank-scan-sim bank-scan-sim-case
bank-scan-sim: $(BANK_SIM)/pass.txt
$(BANK_SIM)/pass.txt: $(BANK_SIM_NETLIST) $(BANK_REPORTS)/scan_chains.rpt $(FLOW_ROOT)/scripts/scan_shift_sim.py
	$(BANK_SCAN_SIM) --netlist $< --work $(BANK_SIM)/good
	touch $@

# Two links swapped in a copy of the netlist must make the simulation fail.
bank-scan-sim-case: $(BANK_SIM_NETLIST)
	mkdir -p $(BANK_SIM)
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/scan_links_swapped.py $< $(BANK_SIM)/links_swapped.v
	! $(BANK_SCAN_SIM) --netlist $(BANK_SIM)/links_swapped.v --work $(BANK_SIM)/links_swapped

# SCAN STITCHING RULES
# Chains over the length limit, a flop on a second clock and a chain that can only end on a synchronizer's
# first stage must each stop the hook.
BANK_STITCH_CASE = $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/scan_stitch_case.tcl \
  SCAN_STITCH_TCL=$(FLOW_ROOT)/flow/common/scan_stitch.tcl
.PHONY: bank-scan-stitch-cases
bank-scan-stitch-cases:
	! $(BANK_STITCH_CASE) RUN_LOG_NAME_STEM=3_scan_stitch_long SCAN_MAX_CHAIN_LENGTH=200 \
	  SCAN_CHAIN_REPORT=$(BANK_OBJECTS)/scan_chains_long.rpt
	grep -q 'FLW-0943' $(BANK_LOGS)/3_scan_stitch_long.log
	! $(BANK_STITCH_CASE) RUN_LOG_NAME_STEM=3_scan_stitch_sync SCAN_SYNC_MODULES='*' SCAN_SYNC_FIRST_STAGE='*' \
	  SCAN_CHAIN_REPORT=$(BANK_OBJECTS)/scan_chains_sync.rpt
	grep -q 'FLW-0945' $(BANK_LOGS)/3_scan_stitch_sync.log
	! $(BANK_STITCH_CASE) RUN_LOG_NAME_STEM=3_scan_stitch_clock CASE_FOREIGN_CLOCK=rst_n \
	  SCAN_CHAIN_REPORT=$(BANK_OBJECTS)/scan_chains_clock.rpt
	grep -q 'FLW-0942' $(BANK_LOGS)/3_scan_stitch_clock.log

# PICTURE
bank-image: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/layout_boxes.tcl RUN_LOG_NAME_STEM=3_layout_boxes \
	  IMAGE_ODB=3_place.odb IMAGE_BOXES=$(BANK_REPORTS)/3_place_boxes.txt
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/common/layout_image.py $(BANK_REPORTS)/3_place_boxes.txt $(BANK_WORK)/ris_bank_placed.png

# CHECKS ON BAD INPUTS
# Each case must fail with exactly the FAIL lines that it lists.
BANK_LOGS = $(BANK_WORK)/logs/asap7/ris_bank/base
BANK_OBJECTS = $(BANK_WORK)/objects/asap7/ris_bank/base
define expect_failures
	sed -n 's/^# expect: //p' $(1) | sort > $(2).expected
	grep '^FAIL ' $(2) | sort > $(2).found
	diff $(2).expected $(2).found
endef

.PHONY: bank-check-cases
bank-check-cases: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan_bad.tcl RUN_LOG_NAME_STEM=3_floorplan_bad \
	  BAD_ODB=$(BANK_OBJECTS)/floorplan_bad.odb
	! $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan_bad \
	  CHECK_ODB=$(BANK_OBJECTS)/floorplan_bad.odb
	$(call expect_failures,$(FLOW_ROOT)/tests/cases/floorplan_bad.tcl,$(BANK_LOGS)/3_check_floorplan_bad.log)
	! $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_place_bad \
	  CHECK_ODB=3_place.odb SDC_FILE=$(FLOW_ROOT)/tests/cases/ris_bank_unmatched.sdc
	$(call expect_failures,$(FLOW_ROOT)/tests/cases/ris_bank_unmatched.sdc,$(BANK_LOGS)/3_check_place_bad.log)
	$(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/place_bad.tcl RUN_LOG_NAME_STEM=3_place_bad \
	  BAD_ODB=$(BANK_OBJECTS)/place_bad.odb
	! $(BANK_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_place_macro_bad \
	  CHECK_ODB=$(BANK_OBJECTS)/place_bad.odb
	$(call expect_failures,$(FLOW_ROOT)/tests/cases/place_bad.tcl,$(BANK_LOGS)/3_check_place_macro_bad.log)
