# ONE CORNER
# Each view is written in a session of its own, because with several corners loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libs_name [string toupper $corner]_LIB_FILES
foreach lib [expr { [info exists ::env($libs_name)] ? $::env($libs_name) : $::env(VIEW_LIB_FILES) }] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS AND PARASITICS
# The functional SDC without its port drivers, so that no driver is counted into the view's arcs.
set ::clock_tree_built 1
set sdc_file [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if { [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text] == 0 } {
  utl::error FLW 971 "no set_driving_cell in $::env(VIEW_SDC) to leave out"
}
file mkdir $::env(VIEW_DIR)
set view_sdc $::env(VIEW_DIR)/ris_top_view_$corner.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name ris_top_$corner -cell_name ris_top $::env(VIEW_DIR)/ris_top_$corner.lib
# Check arcs as tables over the input transition, with the SDC's derates in them, as for the partition's views.
# The two resets keep their scalars: the SDC bounds them by set_max_delay from the port, not against a clock.
source [file join [file dirname [file dirname [file normalize [info script]]]] common view_checks.tcl]
tabulate_view_checks $::env(VIEW_DIR)/ris_top_$corner.lib $::env(VIEW_DIR)/ris_top_${corner}_checks.rpt \
  { core_rst_n apb_rst_n }
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ris_top.lef
}
