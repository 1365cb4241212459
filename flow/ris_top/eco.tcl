# ECO ON THE ROUTED DATABASE
# Run on the routed database before fill, in a flow variant of its own (top.mk, top-eco), which then
# finishes as the main flow does; sign-off and the final checks read that variant.
#
# The repair works on the extracted parasitics and changes only cells' threshold voltage. An ASAP7 cell's
# SL, L and R flavours share their layout but for the implant, so no wire moves and nothing is routed again.
# Repair that adds or moves cells needs global routes, which a routed database no longer holds (RSZ-0074),
# and global routing it again made the detailed router route every net anew.
#
# Two sessions: ECO_PHASE=plan extracts, decides the swaps and writes them to eco_swaps.txt; ECO_PHASE=apply
# makes them on the routed database as it came. The extraction takes the router's patches off the wires in
# memory, so a database written after it loses them (R13: 11,476 M2 minimum-area markers).
#
# Steps of the plan: drivers over the slew target; data cells on paths under the setup margin (R to L, L to SL);
# clock buffers above the top's latest registers; the partitions' clock chains towards the skew target; the
# data cells again. Hold keeps its floor throughout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set block [ord::get_db_block]
# The top is built from LVT and RVT cells. Its ECO may take combinational cells on failing paths to their SL
# twin, whose layout is the same but for the implant; the routed database gets that library here.
if { [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt

if { $::env(ECO_PHASE) == "apply" } {
  set stream [open $swap_file r]
  set count 0
  while { [gets $stream line] >= 0 } {
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      utl::error FLW 981 "ECO: cannot swap $inst_name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $stream
  puts "ECO: $count swaps made on the routed database"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# The platform leaves M8 and M9 without resistance (as in final_prepare.tcl).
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
# The port budgets follow the mean clock arrival at the registers, which the SDC measures when it is read:
# read again on the extraction, and again once the clock trades below have moved the registers.
proc refresh_budgets { } {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
refresh_budgets
report_eco "Routed database, extracted"
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

proc vt_twin { master vt } {
  set base [regsub {_(SL|L|R)$} [$master getName] ""]
  return [[ord::get_db] findMaster ${base}_$vt]
}

# The cell list is read from DONT_USE_CELLS itself: the SL views were read before their library, so the tool
# marks every SL cell dont-use (ORD-2056), and unset_dont_use does not take that back.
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

set setup_margin [expr { $::env(TOP_ECO_SETUP_MARGIN) / 1000.0 }]
set hold_margin [expr { $::env(TOP_ECO_HOLD_MARGIN) / 1000.0 }]
set hold_floor [expr { min($::env(TOP_ECO_HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]]) }]
set vt_swaps 0
proc vt_repair { } {
  global setup_margin hold_floor vt_swaps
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
}
vt_repair
report_eco "After the Vt repair"

# PARTITION CLOCKS
# The partitions' clock pins read 12 to 62 ps earlier on the routed top than on the global routes that set
# them (R13), and not by the same amount, so the skew across the hierarchy missed its limit. Each partition's
# buffers that feed partitions alone are traded here between SL, L and R, towards the top's latest register less
# TOP_SKEW_LIMIT, TOP_BANK_CLOCK_SPREAD's early part and TOP_SKEW_MARGIN: one swap a round, the one that most
# lowers the partitions' summed squared errors, as long as hold keeps its floor and the worst setup slack
# does not fall. Without that guard, R13's partitions 3 and 7 came 21 ps later, which brought the skew from
# 129 to about 108 ps but took setup from -38.4 to -59.8 ps on their plane_busy paths.
proc bank_pin_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]
}

# Buffers above a partition's clock pin whose branch feeds partitions alone, nearest first: a swap in one of
# them moves every partition below it and no register of the top.
proc partition_branch { net } {
  set banks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend banks [$inst getName]
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      set below [partition_branch [[$inst getFirstOutput] getNet]]
      if { $below == "" } {
        return ""
      }
      lappend banks {*}$below
    } else {
      return ""
    }
  }
  return $banks
}

proc bank_buffers { inst } {
  set buffers {}
  set net [[$inst findITerm core_clk] getNet]
  while { [llength $buffers] < 8 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set banks [partition_branch [[$buffer getFirstOutput] getNet]]
    if { $banks == "" } {
      break
    }
    lappend buffers [list $buffer $banks]
    set net [[$buffer findITerm A] getNet]
  }
  return $buffers
}

# The latest register of the top: the apb_clk registers run some 500 ps earlier and do not reach it.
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
# The top's latest registers set the far end of the skew across the hierarchy (R13: 13 of a port's response
# registers at 830 to 833.5 ps flat, behind one clock gate, with the next group at 826 ps). A clock buffer
# whose whole subtree holds top registers within TOP_ECO_LATE_WINDOW of the latest takes its next faster
# flavour, one a round, the one that most lowers the latest arrival, as long as hold and the worst setup
# slack keep their floors. The partitions' trades below then aim at the new latest register.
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
proc error_cost { errors } {
  set cost 0.0
  foreach error $errors {
    set cost [expr { $cost + $error * $error }]
  }
  return $cost
}
set setup_floor [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] - 0.5 }]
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
      if { $trial < $best_cost - 1.0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor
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
  incr bank_swaps
}
foreach inst $banks error $start {
  puts [format "ECO: %s register median %.1f ps, %.1f ps before" [$inst getName] \
    [expr { [bank_pin_arrival $inst] + $::env(TOP_BANK_CLOCK_LATENCY) }] [expr { $error + $target }]]
}
puts "ECO: $bank_swaps swaps in the partitions' chains"
refresh_budgets
report_eco "After the partition clocks"

# The trades may take paths into the partitions' neighbours under the margin again: one more Vt repair.
vt_repair
report_eco "After the second Vt repair"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# The swaps, for the apply session.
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
