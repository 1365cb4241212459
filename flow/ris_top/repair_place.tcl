# The stage is judged on placed timing, so setup is repaired here and not first after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# TEST MODE NET
# The flow constraints hold scan_mode by case analysis, and repair leaves a constant net alone. Its one
# port would then drive both reset synchronizers and all eight partitions over the whole die.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
