TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_PROJECT)/build/ris_top
TOP_CORES ?= 4
TOP_VARIANT ?= base
PYTHON_EXE ?= python3
# The ECO variant may hold SLVT cells, so every step on it loads the SLVT views too.
TOP_ECO_VARIANT ?= eco
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
           TOP_ECO_SLVT=$(if $(filter $(TOP_ECO_VARIANT),$(TOP_VARIANT)),1,0)

.PHONY: top-synth top-floorplan top-place top-check top-report top-image top-route-trial top-check-cases

top-synth:
	TMPDIR=/tmp $(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# The checks come last, so that a failing design still leaves its reports and picture for diagnosis.
top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) -f $(TOP_FLOW_DIR)/top.mk top-report top-image
	$(MAKE) -f $(TOP_FLOW_DIR)/top.mk top-check

# Both checks run, and the target fails if either does.
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place \
	  CHECK_ODB=3_place.odb; place=$$?; \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=3_9_check_floorplan \
	  CHECK_ODB=3_place.odb; floorplan=$$?; \
	test $$place -eq 0 && test $$floorplan -eq 0

# Placed timing under the flow's SDC, and under the functional sign-off SDC with the test controls held.
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report_placed
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report_placed_func \
	  REPORT_SDC=$(TOP_PROJECT)/constraints/ris_top_func.sdc

top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/save_image.tcl RUN_LOG_NAME_STEM=3_9_save_image

# CLOCK TREE, ROUTING AND FINISH
TOP_RESULTS_DIR = $(TOP_WORK)/results/asap7/ris_top/$(TOP_VARIANT)
TOP_REPORTS_DIR = $(TOP_WORK)/reports/asap7/ris_top/$(TOP_VARIANT)
.PHONY: top-cts top-route top-final top-gds-check top-routed-image
top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish
	$(MAKE) -f $(TOP_FLOW_DIR)/top.mk top-gds-check

top-gds-check: $(TOP_REPORTS_DIR)/6_gds_vias.txt
$(TOP_REPORTS_DIR)/6_gds_vias.txt: $(TOP_RESULTS_DIR)/6_final.gds $(TOP_PROJECT)/flow/common/gds_vias.py
	$(PYTHON_EXE) $(TOP_PROJECT)/flow/common/gds_vias.py $< --top ris_top \
	  --layers V1:21/0,V2:25/0,V3:35/0,V4:45/0,V5:55/0,V6:65/0 > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

top-routed-image: $(TOP_WORK)/ris_top_routed.png
$(TOP_WORK)/ris_top_routed.png: $(TOP_RESULTS_DIR)/6_final.gds $(TOP_PROJECT)/flow/common/gds_image.py
	$(PYTHON_EXE) $(TOP_PROJECT)/flow/common/gds_image.py $< $@

# ECO ON THE ROUTED DATABASE
# Sign-off and the final checks read the eco variant, which finishes as the main flow does. When the apply
# session's router stops on a pin without an access point (DRT-1231), the session runs again from the
# routed database with that pin's net routed again too. If it stops once more, a third session makes the Vt
# swaps alone, which route nothing, and leaves out the plan's sizings (R29's database took two such stops
# in 15 minutes, and 76 minutes to route with the scan enables of every SDFHx1 routed again).
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ris_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/ris_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/ris_top/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
               WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(TOP_CORES) TOP_ECO_SLVT=1
# The repair session then routes again the ECO's nets that carry a router marker (eco_repair.tcl), and
# the marker comparison reads the report of its last routing.
TOP_ECO_REPAIR_ROUNDS ?= 2
.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
# The ECO's own rules stand only where the main variant is the one read: a step run again on the eco
# variant (TOP_VARIANT=eco, as for its GDS check and images) would otherwise take the repair's routed
# database for the starting one and start the ECO again from it.
ifneq ($(TOP_VARIANT),$(TOP_ECO_VARIANT))
$(TOP_ECO_RESULTS)/5_2_route_apply.odb: $(TOP_RESULTS_DIR)/5_2_route.odb $(TOP_RESULTS_DIR)/5_1_grt.sdc $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/config.mk
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	cmp -s $(TOP_RESULTS_DIR)/5_2_route.odb $(TOP_ECO_RESULTS)/5_2_route_base.odb || \
	  cp $(TOP_RESULTS_DIR)/5_2_route.odb $(TOP_ECO_RESULTS)/5_2_route_base.odb
	cp $(TOP_RESULTS_DIR)/5_1_grt.sdc $(TOP_ECO_RESULTS)/
	cp $(TOP_REPORTS_DIR)/scan_chains.rpt $(TOP_ECO_REPORTS)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_plan ECO_PHASE=plan
	rm -f $(TOP_ECO_RESULTS)/eco_access_pins.txt
	for attempt in 1 2 3; do \
	  if $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_apply ECO_PHASE=apply \
	       ECO_ACCESS_PINS=$(TOP_ECO_RESULTS)/eco_access_pins.txt ECO_VT_ONLY=$$([ $$attempt = 3 ] && echo 1 || echo 0); \
	  then break; fi; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(TOP_ECO_LOGS)/5_2_eco_apply.log \
	    > $(TOP_ECO_RESULTS)/eco_access_new.txt; \
	  if [ $$attempt = 3 ] || [ ! -s $(TOP_ECO_RESULTS)/eco_access_new.txt ]; then exit 1; fi; \
	  cat $(TOP_ECO_RESULTS)/eco_access_new.txt >> $(TOP_ECO_RESULTS)/eco_access_pins.txt; \
	  cp $(TOP_ECO_LOGS)/5_2_eco_apply.log $(TOP_ECO_LOGS)/5_2_eco_apply_$$attempt.log; \
	done
	cp $(TOP_ECO_RESULTS)/5_2_route.odb $@
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_2_route_apply.odb $(TOP_FLOW_DIR)/eco_repair.tcl
	rm -f $(TOP_ECO_RESULTS)/eco_route_report.txt $(TOP_ECO_RESULTS)/eco_checked_nets.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair \
	  TOP_ECO_REPAIR_ROUNDS=$(TOP_ECO_REPAIR_ROUNDS)
	$(TOP_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TOP_ECO_ORFS) do-gds
	$(MAKE) -f $(TOP_FLOW_DIR)/top.mk top-gds-check TOP_VARIANT=$(TOP_ECO_VARIANT)
endif

# ECO marker comparison
.PHONY: top-eco-markers
top-eco-markers: $(TOP_ECO_REPORTS)/eco_markers.txt
# The reference reloads the routed database that the ECO started from, so an ECO run again with the same
# database keeps it.
$(TOP_ECO_REPORTS)/5_2_eco_reload_drc.rpt: $(TOP_ECO_RESULTS)/5_2_route_apply.odb
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_markers ECO_PHASE=markers
	test -s $@
$(TOP_ECO_REPORTS)/eco_markers.txt: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_REPORTS)/5_2_eco_reload_drc.rpt $(TOP_PROJECT)/scripts/eco_markers.py
	if [ -s $(TOP_ECO_RESULTS)/eco_routed_nets.txt ]; then \
	  $(PYTHON_EXE) $(TOP_PROJECT)/scripts/eco_markers.py $(TOP_ECO_REPORTS)/5_2_eco_reload_drc.rpt \
	    $(TOP_ECO_REPORTS)/$$(cat $(TOP_ECO_RESULTS)/eco_route_report.txt) $(TOP_ECO_RESULTS)/eco_checked_nets.txt > $@.tmp \
	  || { cat $@.tmp; exit 1; }; \
	else \
	  echo "no cell was sized; no net was routed again" > $@.tmp; \
	fi
	mv $@.tmp $@
	cat $@

# A reload with two markers against an ECO report with one more and one on a routed net.
.PHONY: top-eco-markers-case
top-eco-markers-case:
	mkdir -p $(TOP_WORK)/cases
	! $(PYTHON_EXE) $(TOP_PROJECT)/scripts/eco_markers.py $(TOP_PROJECT)/tests/cases/eco_markers/reload.rpt \
	  $(TOP_PROJECT)/tests/cases/eco_markers/eco.rpt $(TOP_PROJECT)/tests/cases/eco_markers/nets.txt \
	  > $(TOP_WORK)/cases/eco_markers.log
	$(call top_expect_failures,$(TOP_PROJECT)/tests/cases/eco_markers/expect.txt,$(TOP_WORK)/cases/eco_markers.log)

top-route-trial:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/route_trial.tcl RUN_LOG_NAME_STEM=3_9_route_trial

# CHECKS ON BAD INPUTS
# Each case must fail with exactly the FAIL lines that it lists.
TOP_LOGS = $(TOP_WORK)/logs/asap7/ris_top/$(TOP_VARIANT)
TOP_BAD_ODB = $(TOP_WORK)/objects/asap7/ris_top/$(TOP_VARIANT)/top_floorplan_bad.odb
define top_expect_failures
	sed -n 's/^# expect: //p' $(1) | sort > $(2).expected
	grep '^FAIL ' $(2) | sort > $(2).found
	diff $(2).expected $(2).found
endef

top-check-cases:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/tests/cases/top_floorplan_bad.tcl RUN_LOG_NAME_STEM=3_9_floorplan_bad \
	  BAD_ODB=$(TOP_BAD_ODB)
	! $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=3_9_check_floorplan_bad \
	  CHECK_ODB=$(TOP_BAD_ODB) MAX_ROUTING_LAYER=M8
	$(call top_expect_failures,$(TOP_PROJECT)/tests/cases/top_floorplan_bad.tcl,$(TOP_LOGS)/3_9_check_floorplan_bad.log)
	! $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place_bad \
	  CHECK_ODB=3_place.odb SDC_FILE=$(TOP_PROJECT)/tests/cases/ris_top_unmatched.sdc
	$(call top_expect_failures,$(TOP_PROJECT)/tests/cases/ris_top_unmatched.sdc,$(TOP_LOGS)/3_9_check_place_bad.log)

# SCAN SHIFT SIMULATION
# The top's own chains do not pass through the partitions, which stand in as boxes with their outputs low.
TOP_SIM = $(TOP_WORK)/scan_sim
TOP_SIM_NETLIST ?= $(TOP_RESULTS_DIR)/6_final.v
TOP_SIM_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_[LRS]*VT_TT_nldm_2*.lib*) \
  $(TOP_PROJECT)/build/ris_bank/views/ris_bank_typical.lib
TOP_SCAN_SIM = $(PYTHON_EXE) $(TOP_PROJECT)/scripts/scan_shift_sim.py --top ris_top --first-port 192 \
  --clocks "core_clk apb_clk" --chains $(TOP_REPORTS_DIR)/scan_chains.rpt --libs "$(TOP_SIM_LIBS)"

.PHONY: top-scan-sim top-scan-sim-case
top-scan-sim: $(TOP_SIM)/pass.txt
$(TOP_SIM)/pass.txt: $(TOP_SIM_NETLIST) $(TOP_REPORTS_DIR)/scan_chains.rpt $(TOP_PROJECT)/scripts/scan_shift_sim.py
	$(TOP_SCAN_SIM) --netlist $< --work $(TOP_SIM)/good
	touch $@

# Two links swapped in a copy of the netlist must make the simulation fail.
top-scan-sim-case: $(TOP_SIM_NETLIST)
	mkdir -p $(TOP_SIM)
	$(PYTHON_EXE) $(TOP_PROJECT)/tests/cases/scan_links_swapped.py $< $(TOP_SIM)/links_swapped.v
	! $(TOP_SCAN_SIM) --netlist $(TOP_SIM)/links_swapped.v --work $(TOP_SIM)/links_swapped

# FINAL LAYOUT
# Utilization, channels, pin sides, macro orientation and routing layers of the routed top.
.PHONY: top-final-check
top-final-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=6_9_check_floorplan \
	  CHECK_ODB=6_final.odb

# VIEWS FOR CHIP INTEGRATION
# Written from the ECO's final database and the flow's extraction, one corner a session.
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef \
  $(TOP_PROJECT)/constraints/ris_top_func.sdc $(TOP_FLOW_DIR)/views.tcl $(TOP_PROJECT)/flow/common/view_checks.tcl
TOP_VIEW_RUN = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/views.tcl VIEW_DIR=$(TOP_VIEWS) \
  VIEW_SDC=$(TOP_PROJECT)/constraints/ris_top_func.sdc
# The flow defines no typical corner, so its Liberty list is given here.
TOP_TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
  $(TOP_PROJECT)/build/ris_bank/views/ris_bank_typical.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)/ris_top.lef $(addprefix $(TOP_VIEWS)/ris_top_,$(addsuffix .lib,slow fast typical))

$(TOP_VIEWS)/ris_top.lef $(TOP_VIEWS)/ris_top_slow.lib &: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow VIEW_CORNER=slow VIEW_LEF=1

$(TOP_VIEWS)/ris_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast VIEW_CORNER=fast

$(TOP_VIEWS)/ris_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_typical VIEW_CORNER=typical VIEW_LIB_FILES="$(TOP_TYPICAL_LIBS)"
