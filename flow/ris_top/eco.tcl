source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set block [ord::get_db_block]
# SL LEF for the Vt swaps
if { [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt

proc vt_twin { master vt } {
  set base [regsub {_(SL|L|R)$} [$master getName] ""]
  return [[ord::get_db] findMaster ${base}_$vt]
}

# ECO ROUTING
# Detailed routing with the flow's settings
proc eco_detailed_route { report } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # Stop after iteration 1. The router reads some 460 markers on the reloaded routing that the flow's own
  # routing ended without (R17), and later iterations only moved them about.
  lappend arguments -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION)
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$report \
    -output_maze $::env(RESULTS_DIR)/[file rootname $report]_maze.log {*}$arguments -verbose 1
}

# Nets of the pins listed in ECO_ACCESS_PINS, one hierarchical pin a line, as the router names them
proc eco_access_nets { } {
  set nets {}
  if { ![info exists ::env(ECO_ACCESS_PINS)] || ![file exists $::env(ECO_ACCESS_PINS)] } {
    return $nets
  }
  set block [ord::get_db_block]
  set stream [open $::env(ECO_ACCESS_PINS) r]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line == "" } {
      continue
    }
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 984 "ECO: no instance for the pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr { $slash + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 985 "ECO: no net on the pin $line"
    }
    puts "ECO: [[$iterm getNet] getName] routed again, since the router found $line without an access point"
    lappend nets [$iterm getNet]
  }
  close $stream
  return $nets
}

# The buffer that insert_buffer put ahead of a pin, whose name it numbers itself
proc pin_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  utl::error FLW 988 "ECO: no driver ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Legalise and reroute sized cells
proc eco_route { resized } {
  set block [ord::get_db_block]
  set locations [dict create]
  set held {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $resized [$inst getName]] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $resized $name] && [dict get $locations $name] == [$inst getLocation] } {
      continue
    }
    lassign [dict get $locations $name] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "ECO: %s (%s) moved by %.3f um" $name [[$inst getMaster] getName] \
      [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) }]]
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  # Nets on pins that the router found without an access point in an earlier attempt (DRT-1231) are
  # routed again as well. The router stopped on such pins of untouched nets (R29).
  foreach net [eco_access_nets] {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $moved cells sized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
  puts $stream [join [dict keys $nets] "\n"]
  close $stream
  eco_detailed_route 5_2_eco_route_drc.rpt
  if { ![design_is_routed] } {
    utl::error FLW 982 "ECO: the design has unrouted nets after the sized cells' routing"
  }
}

# MARKERS SESSION
# Router markers with no change
if { $::env(ECO_PHASE) == "markers" } {
  eco_detailed_route 5_2_eco_reload_drc.rpt
  exit
}

# APPLY SESSION
# Sized cells are routed in the flavour they were placed in, and the Vt swaps follow. The router then
# meets only the masters that routed the database.
if { $::env(ECO_PHASE) == "apply" } {
  file delete -force $::env(RESULTS_DIR)/eco_routed_nets.txt
  set swaps {}
  set stream [open $swap_file r]
  while { [gets $stream line] >= 0 } {
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      utl::error FLW 981 "ECO: cannot swap $inst_name to $master_name"
    }
    lappend swaps [list $inst $master]
  }
  close $stream
  # With ECO_VT_ONLY set, a cell that the plan sized keeps its size and takes only the planned flavour, so
  # that nothing is routed again.
  set vt_only [expr { [info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY) == 1 }]
  if { $vt_only } {
    set kept {}
    foreach swap $swaps {
      lassign $swap inst master
      set placed [$inst getMaster]
      if { [regsub {_(SL|L|R)$} [$placed getName] ""] == [regsub {_(SL|L|R)$} [$master getName] ""] } {
        lappend kept $swap
        continue
      }
      regexp {_(SL|L|R)$} [$master getName] -> vt
      set twin [vt_twin $placed $vt]
      if { $twin != "NULL" && $twin != $placed } {
        lappend kept [list $inst $twin]
        puts "ECO: [$inst getName] takes [$twin getName] in place of [$master getName], since nothing is routed again"
      } else {
        puts "ECO: [$inst getName] keeps [$placed getName] in place of [$master getName], since nothing is routed again"
      }
    }
    set swaps $kept
  }
  # The global router follows the edits from here, so that the new buffers' nets get guides for the
  # detailed router. Without them the router left those nets unrouted (R31). Its layers as at global route
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M7 0
  global_route -start_incremental
  # Hold buffers in the plan's order, so that a second buffer ahead of a pin drives it from the first. They
  # go in ahead of the swaps, which would stop insert_buffer (EST-0104).
  set stream [open $::env(RESULTS_DIR)/eco_hold_buffers.txt r]
  set units [$block getDbUnitsPerMicron]
  set inserts {}
  while { [gets $stream line] >= 0 } {
    lassign $line pin_name cell_name x y
    if { $vt_only } {
      puts "ECO: the hold buffer ahead of $pin_name left out, since nothing is routed again"
      continue
    }
    if { [get_pins -quiet $pin_name] == "" || [get_lib_cells -quiet $cell_name] == "" } {
      utl::error FLW 986 "ECO: cannot put $cell_name ahead of $pin_name"
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells $cell_name] 0] -load_pins [get_pins $pin_name] \
      -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
      -buffer_name eco_hold -net_name eco_hold_net
    set buffer [pin_driver [sta::sta_to_db_pin [get_pins $pin_name]]]
    if { [[$buffer getMaster] getName] != $cell_name } {
      utl::error FLW 987 "ECO: no hold buffer ahead of $pin_name"
    }
    puts "ECO: [$buffer getName] ($cell_name) ahead of $pin_name"
    lappend inserts [$buffer getName]
  }
  close $stream
  puts "ECO: [llength $inserts] hold buffers inserted"
  set resized [dict create]
  foreach name $inserts {
    dict set resized $name 1
  }
  foreach swap $swaps {
    lassign $swap inst master
    set placed [[$inst getMaster] getName]
    if { [regsub {_(SL|L|R)$} $placed ""] != [regsub {_(SL|L|R)$} [$master getName] ""] } {
      regexp {_(SL|L|R)$} $placed -> vt
      set interim [vt_twin $master $vt]
      if { $interim == "NULL" } {
        utl::error FLW 983 "ECO: [$master getName] has no twin in the flavour of $placed"
      }
      $inst swapMaster $interim
      dict set resized [$inst getName] 1
    }
  }
  puts "ECO: [llength $swaps] swaps to make on the routed database, [dict size $resized] cells sized or inserted"
  if { [dict size $resized] > 0 } {
    eco_route $resized
  }
  foreach swap $swaps {
    lassign $swap inst master
    $inst swapMaster $master
  }
  puts "ECO: [llength $swaps] swaps made"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# PLAN SESSION
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# M8 and M9 resistance, which the platform leaves out (as in final_prepare.tcl)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_eco { label } {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators -format end
}

# EXTRACTION
# No database is written after the extraction. It takes the router's patches off the wires in memory, and
# a database written after it lost them (11,476 M2 minimum-area markers in R13).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
# Estimate from placement first. It clears the estimator's list of nets changed straight in the database
# (EST-0104), and gives the nets that the repair changes a Steiner tree.
proc read_extraction { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}
read_extraction
# Read the SDC again whenever the clock arrivals move. Its port budgets follow the mean clock arrival at
# the registers, which it measures when it is read.
proc refresh_budgets { } {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
refresh_budgets
report_eco "Routed database, extracted"
# Masters as routed
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Dont-use is matched against DONT_USE_CELLS directly. The SL views were read before their LEF, so the
# tool marks every SL cell dont-use (ORD-2056), and unset_dont_use does not take that back.
proc twin_allowed { master } {
  if { $master == "NULL" || [llength [get_lib_cells -quiet [$master getName]]] == 0 } {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern [$master getName]] } {
      return 0
    }
  }
  return 1
}

# SLEW
# Target is the cell limit of 320 ps less SLEW_MARGIN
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
# The Vt swaps are made here because the repair's own Vt move stops in the global router's callbacks on a
# routed database. Clock-tree cells keep their flavour, so that the skew stays as built.
proc data_cell { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    return 0
  }
  set name [lindex [split [$inst getName] /] end]
  if { [regexp {^(clk|delaybuf)} $name] || [string match ICG* [$master getName]] } {
    return 0
  }
  # Long-wire buffers (wire*) serve data nets and the clock's root alike.
  set output [$inst getFirstOutput]
  if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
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

# Margins in ps, the SDC's unit. With the setup margin in ns (up to R16) the repair took only failing paths.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
# PORT MARGINS
set port_setup_margin $::env(TOP_ECO_PORT_SETUP_MARGIN)
set port_hold_margin $::env(TOP_ECO_PORT_HOLD_MARGIN)
# Read each path's endpoint and cells at once. A later search, or a swap that updates the timing, frees
# the paths found.
proc path_cases { paths } {
  set cases {}
  foreach path $paths {
    set insts {}
    set drivers {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm == "NULL" || $iterm == "" } {
        continue
      }
      lappend insts [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    lappend cases [list [get_property $path endpoint] $insts $drivers]
  }
  return $cases
}

# Setup and output port cases
proc setup_cases { count } {
  global setup_margin port_setup_margin
  set cases [path_cases [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 -slack_max $setup_margin]]
  return [concat $cases [path_cases [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1 -slack_max $port_setup_margin]]]
}
# Hold floor and Vt repair
set hold_floor [expr { min($::env(TOP_ECO_HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]]) }]
set vt_swaps 0
proc vt_repair { } {
  global setup_margin hold_floor vt_swaps
  for { set round 1 } { $round <= 12 } { incr round } {
    set cases [setup_cases 400]
    if { [llength $cases] == 0 } {
      break
    }
    set swapped {}
    foreach case $cases {
      foreach inst [lindex $case 1] {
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
      [llength $cases] [dict size $swapped] $setup $hold]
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
}
vt_repair
report_eco "After the Vt repair"

# PARTITION CLOCKS
proc bank_pin_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]
}

# Partition and register sinks of a clock branch
proc partition_branch { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      lappend sinks [$inst getName]
    } elseif { [regexp {^(BUF|ICG)} $master] } {
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set below [partition_branch [$output getNet]]
      if { $below == "" } {
        return ""
      }
      lappend sinks {*}$below
    } elseif { [regexp {^(DF|SDF)} $master] } {
      lappend sinks "[$inst getName]/CLK"
    } else {
      return ""
    }
  }
  if { [llength $sinks] == 0 } {
    return ""
  }
  return $sinks
}

# A candidate's branch may also clock up to TOP_ECO_BRANCH_REGISTERS top registers. Without that, no
# buffer above partition 1 could be traded and it stayed 19.4 ps over the target (R16).
proc bank_buffers { inst } {
  set buffers {}
  set net [[$inst findITerm core_clk] getNet]
  while { [llength $buffers] < 8 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set sinks [partition_branch [[$buffer getFirstOutput] getNet]]
    set registers [lsearch -all -inline -glob $sinks */CLK]
    if { $sinks == "" || [llength $registers] > $::env(TOP_ECO_BRANCH_REGISTERS) } {
      break
    }
    lappend buffers [list $buffer $registers]
    set net [[$buffer findITerm A] getNet]
  }
  return $buffers
}

# Latest top register. The apb_clk registers run some 500 ps earlier and do not reach it.
proc top_latest_register { } {
  set latest -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(DF|SDF)} [[$inst getMaster] getName]] } {
      set latest [expr { max($latest, [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]) }]
    }
  }
  return $latest
}

# LATEST TOP REGISTERS
proc clock_subtree_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      return ""
    } elseif { [regexp {^(BUF|ICG)} $master] } {
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set below [clock_subtree_registers [$output getNet]]
      if { $below == "" } {
        return ""
      }
      lappend registers {*}$below
    } elseif { [regexp {^(DF|SDF)} $master] } {
      lappend registers $inst
    } else {
      return ""
    }
  }
  return $registers
}

proc register_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc late_candidates { latest window } {
  set candidates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(DF|SDF)} [[$inst getMaster] getName]] || [register_arrival $inst] < $latest - 1.0 } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while { $net != "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if { ![regexp {^(BUF|ICG)} $master] } {
        break
      }
      set registers [clock_subtree_registers [[$buffer getFirstOutput] getNet]]
      if { $registers == "" } {
        break
      }
      set early 0
      foreach register $registers {
        if { [register_arrival $register] < $latest - $window } {
          set early 1
          break
        }
      }
      if { $early } {
        break
      }
      if { [string match BUF* $master] } {
        dict set candidates [$buffer getName] $buffer
      }
      set net [[$buffer findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]] getNet]
    }
  }
  return [dict values $candidates]
}

proc clock_faster_twin { master } {
  set name [$master getName]
  if { [string match *_R $name] } {
    set twin [vt_twin $master L]
  } elseif { [string match *_L $name] } {
    set twin [vt_twin $master SL]
  } else {
    return NULL
  }
  return [expr { [twin_allowed $twin] ? $twin : "NULL" }]
}

# Late trades, one buffer a round
set late_window $::env(TOP_ECO_LATE_WINDOW)
set late_swaps 0
set setup_floor [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.5 }]
set latest [top_latest_register]
puts [format "ECO: top registers up to %.1f ps before the late trades" $latest]
for { set round 0 } { $round < 12 } { incr round } {
  set best ""
  set best_latest [expr { $latest - 0.5 }]
  foreach buffer [late_candidates $latest $late_window] {
    set master [$buffer getMaster]
    set twin [clock_faster_twin $master]
    if { $twin == "NULL" } {
      continue
    }
    $buffer swapMaster $twin
    set trial [top_latest_register]
    if { $trial < $best_latest && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor
         && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor } {
      set best [list $buffer $twin]
      set best_latest $trial
    }
    $buffer swapMaster $master
  }
  if { $best == "" } {
    break
  }
  lassign $best buffer twin
  puts [format "  %s: %s -> %s, latest %.1f ps" [$buffer getName] [[$buffer getMaster] getName] [$twin getName] \
    $best_latest]
  $buffer swapMaster $twin
  set latest $best_latest
  incr late_swaps
}
puts [format "ECO: %d swaps above the latest top registers, now up to %.1f ps" $late_swaps $latest]

# Partition trades
# A trade must keep hold at its floor and must not lower the worst setup slack. Without that guard,
# R13's partitions 3 and 7 came 21 ps later and setup fell from -38.4 to -59.8 ps on their plane_busy paths.
lassign $::env(TOP_BANK_CLOCK_SPREAD) bank_early bank_late
set latest [top_latest_register]
set target [expr { $latest - ($::env(TOP_SKEW_LIMIT) - $bank_early - $::env(TOP_SKEW_MARGIN)) }]
puts [format "ECO: top registers up to %.1f ps; partition median target %.1f ps" $latest $target]
set banks {}
set candidates [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks $inst
    foreach entry [bank_buffers $inst] {
      dict set candidates [[lindex $entry 0] getName] $entry
    }
  }
}
proc bank_errors { banks target } {
  set errors {}
  foreach inst $banks {
    lappend errors [expr { [bank_pin_arrival $inst] + $::env(TOP_BANK_CLOCK_LATENCY) - $target }]
  }
  return $errors
}
# The cost also weighs the span excess, because the limit binds the span of all registers and not the
# partitions' errors.
# Top registers below the candidates
set moved_registers [dict create]
dict for {name entry} $candidates {
  foreach pin [lindex $entry 1] {
    dict set moved_registers $pin [get_pins $pin]
  }
}
proc top_register_range { } {
  global moved_registers
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || $iterm == "" || [[[$iterm getInst] getMaster] isBlock]
         || [dict exists $moved_registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  return [list $earliest $latest]
}
lassign [top_register_range] fixed_earliest fixed_latest
puts [format "ECO: the top's core_clk registers from %.1f to %.1f ps, %d of them below the candidates" \
  $fixed_earliest $fixed_latest [dict size $moved_registers]]
proc span_excess { errors } {
  global target bank_early bank_late moved_registers fixed_earliest fixed_latest
  set earliest $fixed_earliest
  set latest $fixed_latest
  dict for {name pin} $moved_registers {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  set high [tcl::mathfunc::max {*}$errors]
  set low [tcl::mathfunc::min {*}$errors]
  set span [expr { max($latest, $target + $high + $bank_late) - min($earliest, $target + $low - $bank_early) }]
  return [expr { max(0.0, $span - ($::env(TOP_SKEW_LIMIT) - $::env(TOP_SKEW_MARGIN))) }]
}
proc error_cost { errors } {
  set cost 0.0
  foreach error $errors {
    set cost [expr { $cost + $error * $error }]
  }
  set excess [span_excess $errors]
  return [expr { $cost + $::env(TOP_ECO_SPAN_WEIGHT) * $excess * $excess }]
}
set setup_floor [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.5 }]
# Hold floor rises with the trades, up to TOP_ECO_HOLD_MARGIN
set trade_hold_floor $hold_floor
set start [bank_errors $banks $target]
set cost [error_cost $start]
set bank_swaps 0
for { set round 0 } { $round < 24 } { incr round } {
  set best ""
  set best_cost $cost
  dict for {name entry} $candidates {
    set buffer [lindex $entry 0]
    set master [$buffer getMaster]
    foreach vt {SL L R} {
      set twin [vt_twin $master $vt]
      if { $twin == $master || ![twin_allowed $twin] } {
        continue
      }
      $buffer swapMaster $twin
      set trial [error_cost [bank_errors $banks $target]]
      if { $trial < $best_cost - 1.0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $trade_hold_floor
           && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor } {
        set best [list $buffer $twin]
        set best_cost $trial
      }
      $buffer swapMaster $master
    }
  }
  if { $best == "" } {
    break
  }
  [lindex $best 0] swapMaster [lindex $best 1]
  set cost $best_cost
  set trade_hold_floor [expr { max($trade_hold_floor,
    min($::env(TOP_ECO_HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]])) }]
  incr bank_swaps
}
foreach inst $banks error $start {
  puts [format "ECO: %s register median %.1f ps, %.1f ps before" [$inst getName] \
    [expr { [bank_pin_arrival $inst] + $::env(TOP_BANK_CLOCK_LATENCY) }] [expr { $error + $target }]]
}
puts [format "ECO: span of the registers %.1f ps over the limit less the margin, %.1f ps before" \
  [span_excess [bank_errors $banks $target]] [span_excess $start]]
puts "ECO: $bank_swaps swaps in the partitions' chains"
refresh_budgets
report_eco "After the partition clocks"

# Second Vt repair after the trades
vt_repair
report_eco "After the second Vt repair"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# SIZING
# A sized cell changes width, so the apply session legalises it among fixed neighbours and routes its
# nets again.
proc drive_family { master } {
  if { ![regexp {^(.+)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive - vt] } {
    return {}
  }
  set terms [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set family {}
  foreach lib_cell [get_lib_cells -quiet "${base}x*_ASAP7_75t_$vt"] {
    set name [get_name $lib_cell]
    if { $name == [$master getName] || ![regexp "^${base}x(p?\[0-9\]+(p\[0-9\]+)?f?)_ASAP7_75t_$vt\$" $name] } {
      continue
    }
    set candidate [[ord::get_db] findMaster $name]
    if { ![twin_allowed $candidate] } {
      continue
    }
    if { [lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] != $terms } {
      continue
    }
    lappend family $candidate
  }
  return $family
}

proc endpoint_slack { pin } {
  return [get_property $pin slack_max]
}

proc size_repair { } {
  global setup_margin hold_floor
  set sized [dict create]
  for { set round 1 } { $round <= 8 } { incr round } {
    set cases [setup_cases 100]
    set changed 0
    foreach case $cases {
      lassign $case endpoint - drivers
      set setup_floor [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.1 }]
      set tns_floor [expr { [sta::time_sta_ui [sta::total_negative_slack_cmd max]] - 0.1 }]
      set best ""
      set best_slack [expr { [endpoint_slack $endpoint] + 0.5 }]
      foreach inst $drivers {
        if { [dict exists $sized [$inst getName]] || ![data_cell $inst]
             || [regexp {^(DF|SDF|DH|DL|ICG)} [[$inst getMaster] getName]] } {
          continue
        }
        set master [$inst getMaster]
        foreach candidate [drive_family $master] {
          $inst swapMaster $candidate
          set slack [endpoint_slack $endpoint]
          if { $slack > $best_slack && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor
               && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor
               && [sta::time_sta_ui [sta::total_negative_slack_cmd max]] >= $tns_floor } {
            set best [list $inst $candidate]
            set best_slack $slack
          }
          $inst swapMaster $master
        }
      }
      if { $best != "" } {
        lassign $best inst candidate
        puts [format "  %s: %s -> %s, %s at %.1f ps" [$inst getName] [[$inst getMaster] getName] \
          [$candidate getName] [get_full_name $endpoint] $best_slack]
        dict set sized [$inst getName] 1
        $inst swapMaster $candidate
        incr changed
      }
    }
    puts [format "ECO sizing round %d: %d paths, %d cells sized, setup %.1f ps, hold %.1f ps" $round \
      [llength $cases] $changed [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if { $changed == 0 } {
      break
    }
  }
  puts "ECO: [dict size $sized] cells sized on setup paths"
}
size_repair

# PORT HOLD
# Input port hold is repaired at the slow corner, where the flat reading moves the reference (in R17,
# -13.9 ps flat at SS against +9.2 ps in sign-off). Of the slower cells that keep setup, slew and load,
# the one that just reaches the margin is taken, else the nearest.
proc drive_strength { master } {
  if { ![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} [$master getName] -> fraction whole - decimals] } {
    return 0
  }
  if { $fraction == "p" } {
    return [expr "0.$whole"]
  }
  return [expr { $decimals == "" ? double($whole) : double("$whole.$decimals") }]
}

proc slower_candidates { master } {
  set drive [drive_strength $master]
  set candidates {}
  set bases [list $master]
  if { ![string match *_R [$master getName]] } {
    set twin [vt_twin $master R]
    if { [twin_allowed $twin] } {
      lappend candidates $twin
      lappend bases $twin
    }
  }
  foreach base $bases {
    foreach candidate [drive_family $base] {
      if { [drive_strength $candidate] < $drive } {
        lappend candidates $candidate
      }
    }
  }
  return $candidates
}

proc slow_hold_slack { startpoint endpoint } {
  set paths [find_timing_paths -path_delay min -corner slow -from $startpoint -to $endpoint]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
}

proc capacitance_violations { } {
  with_output_to_variable text { report_check_types -max_capacitance -violators -format end }
  return [regexp -all -line {VIOLATED} $text]
}

proc net_slew_ok { inst } {
  global slew_limit
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if { $pin != "" && [get_property $pin slew_max] > $slew_limit } {
        return 0
      }
    }
  }
  return 1
}

proc output_pin { inst } {
  set output [$inst getFirstOutput]
  return [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
}

proc port_hold_repair { } {
  global port_hold_margin port_setup_margin
  set sized [dict create]
  for { set round 1 } { $round <= 4 } { incr round } {
    set paths [find_timing_paths -path_delay min -corner slow -from [all_inputs -no_clocks] -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $port_hold_margin]
    set cases {}
    foreach path $paths {
      set first ""
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if { $iterm != "NULL" && $iterm != "" && [$iterm isOutputSignal] } {
          set first [$iterm getInst]
          break
        }
      }
      lappend cases [list [get_property $path startpoint] [get_property $path endpoint] $first]
    }
    set changed 0
    foreach case $cases {
      lassign $case startpoint endpoint inst
      set label "[get_full_name $startpoint] to [get_full_name $endpoint]"
      if { $inst == "" || ![data_cell $inst] || [regexp {^(DF|SDF|DH|DL|ICG)} [[$inst getMaster] getName]] } {
        puts [format "  %s: hold %.1f ps, no data cell after the port" $label [slow_hold_slack $startpoint $endpoint]]
        continue
      }
      if { [dict exists $sized [$inst getName]] } {
        continue
      }
      set master [$inst getMaster]
      set hold [slow_hold_slack $startpoint $endpoint]
      if { $hold >= $port_hold_margin } {
        continue
      }
      set out [output_pin $inst]
      set setup_floor [expr { min($port_setup_margin, [get_property $out slack_max]) }]
      set worst_setup [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.1 }]
      set cap_violations [capacitance_violations]
      set best ""
      set best_hold $hold
      foreach candidate [slower_candidates $master] {
        $inst swapMaster $candidate
        set cand_hold [slow_hold_slack $startpoint $endpoint]
        set ok [expr { $cand_hold > $hold && [get_property [output_pin $inst] slack_max] >= $setup_floor
                       && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $worst_setup
                       && [net_slew_ok $inst] && [capacitance_violations] <= $cap_violations }]
        $inst swapMaster $master
        if { !$ok } {
          continue
        }
        set reaches [expr { $cand_hold >= $port_hold_margin }]
        set best_reaches [expr { $best != "" && $best_hold >= $port_hold_margin }]
        if { $best == "" || ($reaches && (!$best_reaches || $cand_hold < $best_hold))
             || (!$reaches && !$best_reaches && $cand_hold > $best_hold) } {
          set best $candidate
          set best_hold $cand_hold
        }
      }
      if { $best == "" } {
        puts [format "  %s: hold %.1f ps, no slower cell for %s keeps setup and slew" $label $hold [$inst getName]]
        continue
      }
      puts [format "  %s: %s %s -> %s, hold %.1f -> %.1f ps" $label [$inst getName] [$master getName] \
        [$best getName] $hold $best_hold]
      $inst swapMaster $best
      dict set sized [$inst getName] 1
      incr changed
    }
    puts [format "ECO port hold round %d: %d paths, %d cells slowed, setup %.1f ps, hold %.1f ps" $round \
      [llength $cases] $changed [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if { $changed == 0 } {
      break
    }
  }
  puts "ECO: [dict size $sized] cells slowed on input ports' hold paths"
}
port_hold_repair
# Extraction read again for the new pin loads
read_extraction
refresh_budgets
report_eco "After the sizing"

# PARTITION PIN HOLD
# Flops keep their cells here. After a flop's swap the session read the worst setup slack as -1,684 ps,
# although a session with that swap alone read it unchanged.
proc fast_hold_slack { startpoint endpoint } {
  set paths [find_timing_paths -path_delay min -corner fast -from $startpoint -to $endpoint]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : -1e9 }]
}

proc partition_hold_repair { } {
  global setup_margin
  set margin $::env(TOP_ECO_PARTITION_HOLD_MARGIN)
  set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ris_bank" *] \
    -filter "direction == input"]
  set sized [dict create]
  for { set round 1 } { $round <= 4 } { incr round } {
    set cases {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $partition_inputs -sort_by_slack \
                    -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
      set drivers {}
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if { $iterm != "NULL" && $iterm != "" && [$iterm isOutputSignal] } {
          set drivers [linsert $drivers 0 [$iterm getInst]]
        }
      }
      lappend cases [list [get_property $path startpoint] [get_property $path endpoint] $drivers]
    }
    set changed 0
    foreach case $cases {
      lassign $case startpoint endpoint drivers
      set label "[get_full_name $startpoint] to [get_full_name $endpoint]"
      set hold [fast_hold_slack $startpoint $endpoint]
      if { $hold >= $margin } {
        continue
      }
      set worst_setup [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.1 }]
      set worst_hold [expr { min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]]) }]
      set cap_violations [capacitance_violations]
      set best ""
      set best_hold $hold
      foreach inst $drivers {
        set master [$inst getMaster]
        if { ![data_cell $inst] || [regexp {^(DF|SDF|DH|DL|ICG)} [$master getName]]
             || [dict exists $sized [$inst getName]] } {
          continue
        }
        set setup_floor [expr { min($setup_margin, [get_property [output_pin $inst] slack_max]) }]
        foreach candidate [slower_candidates $master] {
          $inst swapMaster $candidate
          set cand_hold [fast_hold_slack $startpoint $endpoint]
          set ok [expr { $cand_hold > $hold && [get_property [output_pin $inst] slack_max] >= $setup_floor
                         && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $worst_setup
                         && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $worst_hold
                         && [net_slew_ok $inst] && [capacitance_violations] <= $cap_violations }]
          $inst swapMaster $master
          if { !$ok } {
            continue
          }
          set reaches [expr { $cand_hold >= $margin }]
          set best_reaches [expr { $best != "" && $best_hold >= $margin }]
          if { $best == "" || ($reaches && !$best_reaches)
               || ($reaches && [lindex $best 0] == $inst && $cand_hold < $best_hold)
               || (!$reaches && !$best_reaches && $cand_hold > $best_hold) } {
            set best [list $inst $candidate]
            set best_hold $cand_hold
          }
        }
        if { $best != "" && $best_hold >= $margin } {
          break
        }
      }
      if { $best == "" } {
        puts [format "  %s: hold %.1f ps, no slower data cell keeps setup and slew" $label $hold]
        continue
      }
      lassign $best inst candidate
      puts [format "  %s: %s %s -> %s, hold %.1f -> %.1f ps" $label [$inst getName] \
        [[$inst getMaster] getName] [$candidate getName] $hold $best_hold]
      $inst swapMaster $candidate
      dict set sized [$inst getName] 1
      incr changed
    }
    puts [format "ECO partition hold round %d: %d paths, %d cells slowed, setup %.1f ps, hold %.1f ps" $round \
      [llength $cases] $changed [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if { $changed == 0 } {
      break
    }
  }
  puts "ECO: [dict size $sized] cells slowed on hold paths into the partitions"
}
partition_hold_repair
report_eco "After the partition pin hold"

# HOLD BUFFERS
# A pin that still misses hold at the fast corner gets TOP_ECO_HOLD_BUFFER ahead of it, up to three in
# series, while its setup slack stays above the margin. Partition pins count against their own margin. In
# R30 four misses at partition pins were left after the swaps (-2.8 ps on partition 3's reset), since no
# slower cell on those paths kept setup and slew. The apply session inserts the same buffers in order.
proc hold_buffer_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    return [list $x $y]
  }
  # Just outside the partition's edge nearest the pin
  set box [$inst getBBox]
  set outside [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set gaps [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] [expr { $y - [$box yMin] }] \
    [expr { [$box yMax] - $y }]]
  set nearest [lindex [lsort -real $gaps] 0]
  switch [lsearch -exact -real $gaps $nearest] {
    0 { set x [expr { [$box xMin] - $outside }] }
    1 { set x [expr { [$box xMax] + $outside }] }
    2 { set y [expr { [$box yMin] - $outside }] }
    default { set y [expr { [$box yMax] + $outside }] }
  }
  return [list $x $y]
}

proc pin_hold_slack { pin } {
  set paths [find_timing_paths -path_delay min -corner fast -to $pin]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
}

proc hold_buffer_repair { } {
  global setup_margin
  set cell [lindex [get_lib_cells $::env(TOP_ECO_HOLD_BUFFER)] 0]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ris_bank" *] \
    -filter "direction == input"]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -to $partition_inputs -sort_by_slack \
                  -group_path_count 50 -endpoint_path_count 1 -slack_max $::env(TOP_ECO_PARTITION_HOLD_MARGIN)] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] $::env(TOP_ECO_PARTITION_HOLD_MARGIN)]
  }
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    if { [lsearch -exact -index 0 $endpoints $name] < 0 } {
      lappend endpoints [list $name 0]
    }
  }
  set inserts {}
  foreach endpoint $endpoints {
    lassign $endpoint name margin
    set pin [get_pins -quiet $name]
    set iterm [sta::sta_to_db_pin $pin]
    if { $pin == "" || $iterm == "NULL" || $iterm == "" || [[$iterm getInst] isPlaced] == 0 } {
      puts "  $name: not a placed cell's pin, left"
      continue
    }
    set hold [pin_hold_slack $pin]
    set setup_floor [expr { min($setup_margin, [get_property $pin slack_max]) }]
    set worst_setup [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.1 }]
    for { set step 1 } { $step <= 3 && $hold < $margin } { incr step } {
      lassign [hold_buffer_location $iterm] x y
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr { $x / double($units) }] \
        [expr { $y / double($units) }]] -buffer_name eco_hold -net_name eco_hold_net
      set buffer [pin_driver $iterm]
      set cand_hold [pin_hold_slack $pin]
      set cand_setup [get_property $pin slack_max]
      if { $cand_hold <= $hold || $cand_setup < $setup_floor
           || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_setup || ![net_slew_ok $buffer] } {
        remove_buffers [$buffer getName]
        puts [format "  %s: hold %.1f ps, a further %s would leave hold %.1f ps and setup %.1f ps, or break slew" \
          $name $hold $::env(TOP_ECO_HOLD_BUFFER) $cand_hold $cand_setup]
        break
      }
      puts [format "  %s: %s (%s) ahead, hold %.1f -> %.1f ps, setup %.1f ps" $name [$buffer getName] \
        $::env(TOP_ECO_HOLD_BUFFER) $hold $cand_hold $cand_setup]
      lappend inserts [list $name $::env(TOP_ECO_HOLD_BUFFER) $x $y]
      set hold $cand_hold
    }
  }
  set stream [open $::env(RESULTS_DIR)/eco_hold_buffers.txt w]
  foreach insert $inserts {
    puts $stream $insert
  }
  close $stream
  puts "ECO: [llength $inserts] hold buffers inserted ahead of [llength $endpoints] pins"
}
# The swaps above went straight to the database, which would stop insert_buffer (EST-0104).
read_extraction
refresh_budgets
hold_buffer_repair
report_eco "After the hold buffers"
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
puts "Ports: setup to output ports and hold from input ports"
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner slow -from [all_inputs -no_clocks] -group_path_count 5 -endpoint_path_count 1 -format end

# Swap list for the apply session
set stream [open $swap_file w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_masters $name] && [dict get $before_masters $name] != [[$inst getMaster] getName] } {
    puts $stream [list $name [[$inst getMaster] getName]]
    incr swaps
  }
}
close $stream
puts "ECO: $swaps swaps written to $swap_file"
