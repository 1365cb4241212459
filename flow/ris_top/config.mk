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
# Buffers from port buffering and repair join the supply nets only after a global_connect.
# The ports, arbiters and crossbars gather at the spine centre. At a density of 0.60 they filled 20 by 10 um
# windows there to 62% after routing, and the router left its markers in them (R11, R12). At 0.35 they
# spread to about 40% at global routing, with the spine's two ends still nearly empty.
export PLACE_DENSITY = 0.35
export POST_RESIZE_TCL = $(TOP_FLOW)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# CLOCK TREE
# The partitions' clock pins stay on the tree. POST_CTS_TCL balances them and the top's registers after the
# tree is built, regroups the scan chains by clock leaf and then repairs timing.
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
# The partitions' registers run 15 ps ahead of the top's. Their status outputs (plane_busy) cross the spine
# into the ports' logic and are the longest paths out of a partition, while the paths into a partition keep
# more slack. The partitions' own registers spread from 52 ps before to 31 ps after their median, and the
# top's from about 20 ps before to 10 ps after its target, so a larger advance breaks the 100 ps skew limit.
export TOP_BANK_CLOCK_ADVANCE = 15
# Delay of one tree buffer in a chain at the slow corner, and the small buffer of the chains with its delay,
# both taken at the top of their range, so that a chain comes out short rather than long.
export TOP_CLOCK_DELAY_STEP = 18
export TOP_CLOCK_SMALL_DELAY = BUFx2_ASAP7_75t_L 24
export TOP_CTS_HOLD_REPAIR = 1
# Clock gates whose enable has less setup slack than this after the balance, at the slow corner with placement
# parasitics, get their branch's chain in front of them (post_cts.tcl). Those estimates read about 45 ps
# worse than sign-off in R12.
export TOP_GATE_SETUP_MARGIN = 40

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Layer assignment by resistance keeps the long port and partition nets off M2. Without it, the nets that
# repair had changed were rerouted on M2 after the stage's last timing, up to 320 um long.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl
# The partitions' clock pins are set again on the global routes, and the stage's repair runs after that,
# in the same hook. The partition's registers spread from 52 ps before to 31 ps after their median (read flat,
# R12); the skew limit is the specification's 100 ps, and the margin covers the step from global routes to
# extraction. A small buffer in front of a partition's clock pin added 37 ps on the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_BANK_CLOCK_SPREAD = 52 31
export TOP_SKEW_LIMIT = 100
export TOP_SKEW_MARGIN = 8
export TOP_BANK_PIN_STEP = 36
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_access.tcl
export TOP_PIN_EDGE_BAND = 0.8
export TOP_DIE_EDGE_BAND = 1.2
# R13's router stood at 26 markers after its seventh and eighth passes, all on the M7 straps' via stacks at the
# spine centre, and its first stubborn-tiles pass (the ninth) cleared them in 12 minutes (R14). The router stops
# as soon as no marker is left.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO ON THE ROUTED DATABASE
# eco.tcl (top.mk, top-eco) swaps cells' Vt on the routed database, on its own extraction: drivers over the
# flow's slew target, then data cells on paths under the setup margin, as long as hold keeps its margin (ps).
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5
# Port paths (ps): setup to output ports, and hold from input ports at the slow corner. The SDC counts port
# budgets from the register nearest the mean clock arrival, which at the top leaves the partitions' registers
# out; read flat, with them, the reference moved the outputs' required time 16.3 ps earlier and the inputs'
# hold 23.1 ps later at SS (R17), so these margins cover both readings.
export TOP_ECO_PORT_SETUP_MARGIN = 30
export TOP_ECO_PORT_HOLD_MARGIN = 30
# Hold into the partitions' pins at the fast corner (ps). Their views read it better than flat timing of both
# netlists does, by 1.7 ps on R18's worst path, where sign-off read +1.8 ps and flat timing +0.1 ps.
export TOP_ECO_PARTITION_HOLD_MARGIN = 8
# Clock buffers above the top's latest registers are made faster where every register below them lies within
# this window of the latest (ps), so that no earlier register moves further from the others.
export TOP_ECO_LATE_WINDOW = 15
# The partitions' clock trades weigh the span of all registers over TOP_SKEW_LIMIT less TOP_SKEW_MARGIN this
# many times over their squared distances from the target, and may trade a buffer whose branch also clocks up
# to TOP_ECO_BRANCH_REGISTERS of the top's registers (62 above partition 1 in R17).
export TOP_ECO_SPAN_WEIGHT = 10
export TOP_ECO_BRANCH_REGISTERS = 64
# The sized cells' nets are routed in the detailed router's iterations 0 and 1 (eco.tcl).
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
$(TOP_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(TOP_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
