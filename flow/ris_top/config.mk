PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/ris_top

export PLATFORM = asap7
export DESIGN_NAME = ris_top
export DESIGN_NICKNAME = ris_top

# SOURCES
# The partitions come in as macros from their abstract, so none of their RTL is read here.
TOP_RTL = ris_pkg.sv \
          ris_top.sv \
          ris_ingest.sv \
          ris_port.sv \
          ris_arbiter.sv \
          ris_forward_xbar.sv \
          ris_return_xbar.sv \
          ris_regs.sv \
          ris_regs_core.sv \
          ris_reset_sync.sv \
          ris_reset_pipe.sv \
          ris_sync.sv \
          ris_clock_gate.sv
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_RTL))

export TOP_SDC ?= $(PROJECT_ROOT)/constraints/ris_top_flow.sdc
export SDC_FILE = $(TOP_SDC)

# PARTITION ABSTRACT
# The partition's flow writes its views from the routed database, one corner per session.
BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/ris_bank/views
BANK_LEF ?= $(BANK_ABSTRACT)/ris_bank.lef
BANK_SLOW_LIB ?= $(BANK_ABSTRACT)/ris_bank_slow.lib
BANK_FAST_LIB ?= $(BANK_ABSTRACT)/ris_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)

# SYNTHESIS
TOP_SYNTH_MK ?= $(PROJECT_ROOT)/flow/synth/synth.mk
include $(TOP_SYNTH_MK)

# CORNERS
# Each corner reads the partition's view of that corner, so the partition's corner list does not fit here.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)
export HOLD_SLACK_MARGIN = 20

# FLOORPLAN
export TOP_SPINE_HEIGHT ?= 50
export TOP_CHANNEL_WIDTH = 8
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl

# PINS
export TOP_EDGE_PIN_PITCH = 0.192
export TOP_SIDE_PIN_LAYERS = M4 M6
export TOP_PIN_KEEPOUT = 1.0

# POWER GRID
# pins.tcl reads the M7 strap pattern too, so that the bus pins fall between the straps.
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# The spine's own cells drop along their M1 and M2 rails between M7 straps, so the straps are narrow and close.
export TOP_M7_STRAP_WIDTH = 0.288
export TOP_M7_STRAP_SPACING = 0.288
export TOP_M7_STRAP_PITCH = 10.8
export TOP_M7_STRAP_OFFSET = 10.8
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_prepare.tcl

# SCAN
# Flops become scan flops once the floorplan exists and are stitched by location after global placement.
# The top's own chains are scan_in and scan_out 192 to 199: seven on core_clk and the last on apb_clk.
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_MAX_CHAIN_LENGTH = 250
export SCAN_FIRST_PORT = 192
export SCAN_DOMAINS = core_clk 7 apb_clk 1
export SCAN_SYNC_MODULES = ris_*sync*
export SCAN_SYNC_FIRST_STAGE = *first_stage*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y

# PLACEMENT
# Repair keeps 20% off the capacitance limit, as in the partition, and 30% off the slew limit, because
# detailed routing at the spine centre raised slews up to 36% over the repair target of a 20% margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Low density, because the ports, arbiters and crossbars gather at the spine centre. At 0.60 they filled it
# to 62% after routing, and the router left its markers there (R11, R12).
export PLACE_DENSITY = 0.35
export POST_RESIZE_TCL = $(TOP_FLOW)/repair_place.tcl
# Buffers from port buffering and repair join the supply nets only after a global_connect.
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# CLOCK TREE
# Timing repair waits for POST_CTS_TCL, which first balances the partitions' clock pins and the top's registers.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_SDC = $(TOP_SDC)
export TOP_CLOCK_WIRE_LAYER = M7
export TOP_CLOCK_LEAF_SPAN = 40
# Median latency from the partition's clock pin to its registers at the slow corner, read flat with both
# levels' extracted parasitics (269 to 270 ps in all eight partitions).
export TOP_BANK_CLOCK_LATENCY = 270
# The partitions' registers run 15 ps ahead of the top's to favour their plane_busy outputs, which are the
# longest paths out of a partition. A larger advance breaks the 100 ps skew limit.
export TOP_BANK_CLOCK_ADVANCE = 15
# Chain buffer delays at the slow corner, taken at the top of their range so that a chain comes out short.
export TOP_CLOCK_DELAY_STEP = 18
export TOP_CLOCK_SMALL_DELAY = BUFx2_ASAP7_75t_L 24
export TOP_CTS_HOLD_REPAIR = 1
# Clock gates whose enable has less setup slack than this after the balance get their branch's chain in front
# of them. The placement estimate read about 45 ps worse than sign-off (R12).
export TOP_GATE_SETUP_MARGIN = 40

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Layer assignment by resistance keeps the long port and partition nets off M2. Without it, the nets that
# repair had changed were rerouted on M2 after the stage's last timing, up to 320 um long.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl
# The stage's repair runs in POST_GLOBAL_ROUTE_TCL, after the partitions' clock pins are set again there.
# Partition register spread in ps, read flat in R12. The skew margin covers the step from global routes to
# extraction, and one small buffer at a partition's clock pin added 37 ps on the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_BANK_CLOCK_SPREAD = 52 31
export TOP_SKEW_LIMIT = 100
export TOP_SKEW_MARGIN = 8
export TOP_BANK_PIN_STEP = 36
# Feeds from the input ports to the partition pins longer than the span are rebuilt after the stage's repair
# as lines repeated at most every span (feed_buffers.tcl): the scan inputs of partitions 1 and 5 run up to
# 346 um from the west die edge.
export TOP_FEED_SPAN = 100
export TOP_FEED_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_access.tcl
export TOP_PIN_EDGE_BAND = 0.8
export TOP_DIE_EDGE_BAND = 1.2
# In R13 the router stood at 26 markers on the M7 via stacks at the spine centre after eight passes. The ninth,
# its first on stubborn tiles, cleared them (R14), and the router stops once no marker is left.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO ON THE ROUTED DATABASE
# Setup and hold margins (ps)
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5
# Port margins (ps), setup to output ports and hold from input ports at the slow corner. Flat timing moved
# the budgets' reference register by 16.3 ps for output setup and 23.1 ps for input hold at SS (R17), so
# these margins cover both readings.
export TOP_ECO_PORT_SETUP_MARGIN = 30
export TOP_ECO_PORT_HOLD_MARGIN = 30
# Hold into the partitions' pins at the fast corner (ps). Their views read it 1.7 ps better than flat timing
# on R18's worst path.
export TOP_ECO_PARTITION_HOLD_MARGIN = 8
# Buffer put ahead of a pin whose hold miss no slower cell mends within setup and slew
export TOP_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Clock buffers above the top's latest registers are made faster where every register below them lies within
# this window of the latest (ps), so that no earlier register moves further from the others.
export TOP_ECO_LATE_WINDOW = 15
# Weight of the span excess against the squared errors in the partition clock trades, and the most top
# registers that a traded branch may clock (62 above partition 1 in R17).
export TOP_ECO_SPAN_WEIGHT = 10
export TOP_ECO_BRANCH_REGISTERS = 64
# Router iterations for the sized cells' nets
export TOP_ECO_ROUTE_END_ITERATION = 1

# FINISH
# The stream takes each partition's routed layout, which carries its SRAMs.
BANK_GDS ?= $(PROJECT_ROOT)/build/ris_bank/results/asap7/ris_bank/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_timing.tcl

# STAGE PREREQUISITES
# ORFS tracks the sources and some hook scripts by date, but not the settings, the abstract or the floorplan hook.
# It defines RESULTS_DIR only after this file is read, so the path is spelt out here.
TOP_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TOP_SYNTH_MK) $(BANK_SLOW_LIB)
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_FLOW)/config.mk $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(BANK_LEF) $(BANK_SLOW_LIB) $(BANK_FAST_LIB)
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_FLOW)/config.mk
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_FLOW)/config.mk
$(TOP_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(TOP_RESULTS)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(TOP_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(TOP_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(COMMON_FLOW)/pre_cts.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(TOP_FLOW)/feed_buffers.tcl
$(TOP_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
