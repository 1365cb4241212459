# SLEW REPAIR ON THE REROUTED GUIDES
# The stage repairs and then reroutes the changed nets without timing them again. In the first full pass
# that left long nets with slews over 1 ns, and scan_mode, which the flow constraints hold constant, was
# never repaired at all. One more repair of slew and load runs on the final guides, with the case lifted.
proc report_guides { label } {
  estimate_parasitics -global_routing
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
}

report_guides "Global route, after the stage's repair"

unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
report_guides "Global route, after slew repair"

write_guides $::env(RESULTS_DIR)/route.guide
