# ECO ON THE ROUTED DATABASE
# Run on the routed database before fill, in a flow variant of its own (top.mk, top-eco), which then
# finishes as the main flow does; sign-off and the final checks read that variant.
#
# The repair works on the extracted parasitics and changes only cells' threshold voltage. An ASAP7 cell's
# SL, L and R flavours share their layout but for the implant, so no wire moves and nothing is routed again.
# Repair that adds or moves cells needs global routes, which a routed database no longer holds (RSZ-0074),
# and global routing it again made the detailed router route every net anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# The platform leaves M8 and M9 without resistance (as in final_prepare.tcl).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

proc report_eco { label } {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators -format end
}

# Extracted once and read for each corner, as in the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
# The estimate from placement makes the Steiner tree the repair's source for nets that it changes, and
# clears the estimator's list of changed nets after edits made straight to the database (EST-0104).
proc read_extraction { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}
read_extraction
report_eco "Routed database, extracted"

proc vt_twin { master vt } {
  set base [regsub {_(SL|L|R)$} [$master getName] ""]
  return [[ord::get_db] findMaster ${base}_$vt]
}

proc twin_allowed { master } {
  return [expr { $master != "NULL" && [llength [get_lib_cells -quiet [$master getName]]] > 0
                 && ![get_property [lindex [get_lib_cells [$master getName]] 0] dont_use] }]
}

# SLEW
# A driver over the flow's slew target (the cell limit less SLEW_MARGIN) takes the next faster flavour.
set slew_limit [expr { 320.0 * (100 - $::env(SLEW_MARGIN)) / 100.0 }]
set slew_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output == "NULL" } {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
  if { $pin == "" || [get_property $pin slew_max] <= $slew_limit } {
    continue
  }
  foreach vt {L SL} {
    set twin [vt_twin $master $vt]
    if { [string match *_$vt [$master getName]] || ![twin_allowed $twin] } {
      continue
    }
    if { $vt == "SL" && ![string match *_L [$master getName]] } {
      continue
    }
    $inst swapMaster $twin
    incr slew_swaps
    break
  }
}
puts "ECO: $slew_swaps drivers over [format %.0f $slew_limit] ps of slew made faster"
read_extraction

# SETUP
# The repair's own Vt move stops in the global router's callbacks on a routed database, so the swaps are made
# here: on each path still under TOP_ECO_SETUP_MARGIN at the slow corner, the data cells go from R to L, and
# from L to SL for combinational cells. Clock-tree cells keep their flavour, so that the skew stays as built.
# A round whose swaps take hold under TOP_ECO_HOLD_MARGIN, or under the hold slack before the stage where
# that is less, is taken back, and the stage stops there.
proc data_cell { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    return 0
  }
  set name [lindex [split [$inst getName] /] end]
  if { [regexp {^(clk|delaybuf|wire)} $name] || [string match ICG* [$master getName]] } {
    return 0
  }
  return 1
}

proc faster_twin { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match *_R $name] } {
    set twin [vt_twin $master L]
  } elseif { [string match *_L $name] && ![regexp {^(DF|SDF|DH|DL|ICG)} $name] } {
    set twin [vt_twin $master SL]
  } else {
    return NULL
  }
  return [expr { [twin_allowed $twin] ? $twin : "NULL" }]
}

set setup_margin [expr { $::env(TOP_ECO_SETUP_MARGIN) / 1000.0 }]
set hold_margin [expr { $::env(TOP_ECO_HOLD_MARGIN) / 1000.0 }]
set vt_swaps 0
set hold_floor [expr { min($::env(TOP_ECO_HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]]) }]
for { set round 1 } { $round <= 12 } { incr round } {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if { [llength $paths] == 0 } {
    break
  }
  set swapped {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm == "NULL" || $iterm == "" } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $swapped [$inst getName]] || ![data_cell $inst] } {
        continue
      }
      set twin [faster_twin $inst]
      if { $twin != "NULL" } {
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        puts "  [$inst getName]: [[$inst getMaster] getName] -> [$twin getName]"
        $inst swapMaster $twin
      }
    }
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "ECO round %d: %d paths, %d cells made faster, setup %.1f ps, hold %.1f ps" $round \
    [llength $paths] [dict size $swapped] $setup $hold]
  if { $hold < $hold_floor } {
    dict for {name entry} $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "ECO round %d taken back: hold under %.1f ps" $round $hold_floor]
    break
  }
  if { [dict size $swapped] == 0 } {
    break
  }
  incr vt_swaps [dict size $swapped]
}
puts "ECO: $vt_swaps cells made faster on setup paths"
report_eco "After the Vt repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
