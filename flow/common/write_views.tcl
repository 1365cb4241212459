# ONE CORNER
# Each view is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
if { ![info exists ::env(RIS_TIMING_VIEW)] } {
  utl::error FLW 961 "RIS_TIMING_VIEW must be set, so that the SDC puts no driver on core_clk"
}
set libs_name [string toupper $corner]_LIB_FILES
foreach lib [expr { [info exists ::env($libs_name)] ? $::env($libs_name) : $::env(VIEW_LIB_FILES) }] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
# The view is written with no driver on any port: write_timing_model would count the clock port's driver
# into every arc, and the check arcs are tabulated below over the input transition instead.
set sdc_file [open $::env(BANK_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if { [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text] == 0 } {
  utl::error FLW 963 "no set_driving_cell in $::env(BANK_SDC) to leave out"
}
set view_sdc $::env(VIEW_DIR)/ris_bank_view_$corner.sdc
file mkdir $::env(VIEW_DIR)
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $view_sdc
if { $::env(VIEW_SPEF) != "" } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ris_bank_$corner -cell_name ris_bank $::env(VIEW_DIR)/ris_bank_$corner.lib
source [file join [file dirname [file normalize [info script]]] view_checks.tcl]
tabulate_view_checks $::env(VIEW_DIR)/ris_bank_$corner.lib $::env(VIEW_DIR)/ris_bank_${corner}_checks.rpt
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ris_bank.lef

  # The top's global router takes all of M7 away above an M6 obstruction in a macro, so the M6
  # obstruction is dropped here and the top puts a routing blockage of its own over each partition.
  set lef [open $::env(VIEW_DIR)/ris_bank.lef]
  set text [read $lef]
  close $lef
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  if { $start < 0 || [regsub {\n +LAYER M6 ;\n +RECT [^\n]*;} $obstructions {} obstructions] != 1 } {
    utl::error FLW 962 "the abstract has no single M6 obstruction to drop"
  }
  set lef [open $::env(VIEW_DIR)/ris_bank.lef w]
  puts -nonewline $lef "[string range $text 0 [expr { $start - 1 }]]$obstructions"
  close $lef
}
