PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW := $(PROJECT_ROOT)/flow/ris_bank
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = ris_bank
export DESIGN_NICKNAME = ris_bank

# SOURCES
BANK_RTL = ris_pkg.sv \
           ris_bank.sv \
           ris_bank_ingest.sv \
           ris_hfilter.sv \
           ris_line_buffer.sv \
           ris_vfilter.sv \
           ris_plane_writer.sv \
           ris_read_port.sv \
           ris_sram.sv \
           ris_clock_gate.sv
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(BANK_RTL))

# The flow SDC leaves scan_en and scan_mode free, so repair sees shift and functional paths at once.
export BANK_SDC ?= $(PROJECT_ROOT)/constraints/ris_bank_flow.sdc
export SDC_FILE = $(BANK_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
BANK_SYNTH_MK ?= $(PROJECT_ROOT)/flow/synth/synth.mk
include $(BANK_SYNTH_MK)

# CORNERS
include $(COMMON_FLOW)/corners.mk

# FLOORPLAN
export BANK_UTILIZATION = 52
export BANK_ASPECT_RATIO = 1.5
export BANK_CORE_MARGIN = 2.16
export BANK_PIN_LAYER = M5
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# SCAN
# Flops become scan flops once the floorplan exists and are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_MAX_CHAIN_LENGTH = 250
export SCAN_SYNC_MODULES = ris_*sync*
export SCAN_SYNC_FIRST_STAGE = *first_stage*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y

# PLACEMENT
# Repair keeps 20% off the slew and capacitance limits, because the placed and routed estimates
# read lower than the extracted slews that sign-off judges at the slow corner.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Buffers from port buffering and repair join the supply nets only after a global_connect.
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# CLOCK TREE
# Timing repair waits for POST_CTS_TCL, which first reads the constraints again on the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_HANG_MASTERS = fakeram_*
export CTS_SDC = $(BANK_SDC)
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# FINISH
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_timing.tcl

# STAGE PREREQUISITES
# ORFS tracks the sources and some hook scripts by date, but not the settings files or the floorplan hook.
# It defines RESULTS_DIR only after this file is read, so the path is spelt out here.
BANK_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
BANK_LOG_DIR = $(or $(WORK_HOME),.)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(BANK_RESULTS)/1_1_yosys_canonicalize.rtlil: $(BANK_SYNTH_MK)
$(BANK_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(BANK_RESULTS)/2_1_floorplan.odb: $(BANK_FLOW)/config.mk $(COMMON_FLOW)/corners.mk $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(BANK_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(BANK_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(BANK_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(BANK_LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL)
