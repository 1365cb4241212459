# CLOCKS
set clk_period 946.9
set apb_period 10000
create_clock -name core_clk -period $clk_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again after clock tree synthesis with clock_tree_built set, and the budgets below then follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The flow leaves scan_en free, so that repair sees functional and shift paths in one pass.
# Sign-off holds it by case analysis in each mode.
# scan_mode is held off as in functional mode. In test mode the reset pins drive the logic directly,
# and the shift and capture modes time those paths at the test clock.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view and take 10%. They are seen only where the partitions are read flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The partitions' views give their input pins no slew limit, so repair would leave a long wire into one at
# any slew. The cells' own 320 ps limit is set on the whole design instead.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# requester ports
set request_inputs [get_ports {req_valid[*] req_plane[*] req_addr[*]}]
set_input_delay {*}$core_outside -max 380 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set request_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*]}]
set_output_delay {*}$core_outside -max 380 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# ingest
set ingest_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 470 $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# register file
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# test controls
# scan_en changes only between shift and capture, and every sign-off mode holds it constant by case analysis.
# Here it is given one period of the 10 ns test clock, on both clocks, so that repair does not chase it.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
set_input_delay {*}$core_outside 0 [get_ports scan_mode]

# scan chains
# Chains 0 to 198 shift on core_clk and chain 199 on apb_clk. Each side takes 40% of its clock period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 199} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[199]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[199]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[199]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[199]}]

# CLOCK DOMAIN CROSSINGS
# Requests cross from apb_clk through a two-flop synchronizer, with address and data held until the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $clk_period
# The asynchronous crossing from apb_clk has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge and read data cross back the same way, bounded by the faster clock's period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $clk_period
# The asynchronous crossing from core_clk has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RESETS
# core_rst_n is asynchronous. It reaches the first synchronizer stage, or the logic directly in test mode.
# Its bound counts from the pin, because an asynchronous edge has no relation to the clock tree.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# The asynchronous core_rst_n is bounded by one core_clk period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $clk_period
# The asynchronous core_rst_n has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous in the same way on apb_clk.
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# The asynchronous apb_rst_n is bounded by one apb_clk period.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# The asynchronous apb_rst_n has no hold relation.
set_false_path -hold -from [get_ports apb_rst_n]
