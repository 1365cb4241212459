# ECO ON THE ROUTED DATABASE
# Run on the routed database before fill, in a flow variant of its own (top.mk, top-eco), which then
# finishes as the main flow does; sign-off and the final checks read that variant.
#
# The repair works on the extracted parasitics and first changes cells' threshold voltage. An ASAP7 cell's
# SL, L and R flavours share their layout but for the implant, so no wire moves and nothing is routed again.
# Repair that adds cells needs global routes, which a routed database no longer holds (RSZ-0074), and global
# routing it again made the detailed router route every net anew. A path that the Vt swaps leave failing
# takes another drive of the same function in place of one of its cells; only that cell's nets are routed
# again, within the global routes that the database keeps.
#
# Sessions: ECO_PHASE=plan extracts, decides the swaps and writes them to eco_swaps.txt; ECO_PHASE=apply
# makes them on the routed database as it came, and routes the sized cells' nets; ECO_PHASE=markers runs the
# same router pass on the routed database with no change, for the comparison of its markers
# (scripts/eco_markers.py). The extraction takes the router's patches off the wires in memory, so a database
# written after it loses them (R13: 11,476 M2 minimum-area markers).
#
# Steps of the plan: drivers over the slew target; data cells on paths under the setup margin (R to L, L to SL);
# clock buffers above the top's latest registers; the partitions' clock chains towards the skew target; the
# data cells again; sizing on paths still under the margin; slower cells after input ports whose hold is under
# the port margin at the slow corner; slower cells on paths into the partitions under their hold margin at the
# fast corner. Paths to output ports are repaired to the port margin for setup. Hold keeps its floor throughout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set block [ord::get_db_block]
# The top is built from LVT and RVT cells. Its ECO may take combinational cells on failing paths to their SL
# twin, whose layout is the same but for the implant; the routed database gets that library here.
if { [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt

proc vt_twin { master vt } {
  set base [regsub {_(SL|L|R)$} [$master getName] ""]
  return [[ord::get_db] findMaster ${base}_$vt]
}

# A sized cell is wider than the one it replaces: it is legalised with every other cell fixed in place, and
# the nets of each cell that changed size or moved lose their wires and are routed again. The detailed
# router keeps the other nets' wires and routes those nets within their global routes, which the database
# keeps.
# The router's settings are the flow's (detail_route.tcl), but for the number of passes.
proc eco_detailed_route { report } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # Iterations 0 and 1 (-droute_end_iter 1): the first routes the open nets and keeps the other wires. The
  # router reads some 460 markers on the reloaded routing that the flow's own routing ended without (R17), and
  # later iterations only moved those about. The markers are compared with the same iterations on the routed
  # database with no change (scripts/eco_markers.py).
  lappend arguments -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION)
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$report \
    -output_maze $::env(RESULTS_DIR)/[file rootname $report]_maze.log {*}$arguments -verbose 1
}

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
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $moved cells sized or moved, [dict size $nets] nets to route again"
  set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
  puts $stream [join [dict keys $nets] "\n"]
  close $stream
  eco_detailed_route 5_2_eco_route_drc.rpt
  if { ![design_is_routed] } {
    utl::error FLW 982 "ECO: the design has unrouted nets after the sized cells' routing"
  }
}

# The markers that the router reads on the routed database as it came, with no change: the comparison for
# the apply session's markers.
if { $::env(ECO_PHASE) == "markers" } {
  eco_detailed_route 5_2_eco_reload_drc.rpt
  exit
}

# The sized cells are routed before any Vt swap, in their flavour as placed, so that the router meets only the
# masters that routed the database; the Vt swaps follow.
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
  set resized [dict create]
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
  puts "ECO: [llength $swaps] swaps to make on the routed database, [dict size $resized] of them to other sizes"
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

# Margins and slacks in ps, the SDC's unit. Up to R16 the setup margin was given in ns here, so that the
# repair took only failing paths.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
# PORT MARGINS
# The SDC counts the port budgets from the register nearest the mean clock arrival. Here the partitions are
# blocks, and the mean is the top's registers'; read flat, with the partitions' registers among them, another
# register gives the reference (R17: output ports' required time 16.3 ps earlier, input ports' hold 23.1 ps
# later at SS). Paths to output ports are repaired to TOP_ECO_PORT_SETUP_MARGIN and paths from input ports to
# TOP_ECO_PORT_HOLD_MARGIN, so that both readings pass.
set port_setup_margin $::env(TOP_ECO_PORT_SETUP_MARGIN)
set port_hold_margin $::env(TOP_ECO_PORT_HOLD_MARGIN)
# Each path's endpoint and cells are read as soon as it is found: a later search, or a swap that updates the
# timing, frees the paths found.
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

# Paths under the setup margin, and paths to output ports under the port margin: {endpoint cells drivers}.
proc setup_cases { count } {
  global setup_margin port_setup_margin
  set cases [path_cases [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 -slack_max $setup_margin]]
  return [concat $cases [path_cases [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1 -slack_max $port_setup_margin]]]
}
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
# The partitions' clock pins read 12 to 62 ps earlier on the routed top than on the global routes that set
# them (R13), and not by the same amount, so the skew across the hierarchy missed its limit. Each partition's
# buffers above its clock pin are traded here between SL, L and R, towards the top's latest register less
# TOP_SKEW_LIMIT, TOP_BANK_CLOCK_SPREAD's early part and TOP_SKEW_MARGIN: one swap a round, the one that most
# lowers the partitions' summed squared errors plus TOP_ECO_SPAN_WEIGHT times the square of the span of all
# registers over the limit less the margin, as long as hold keeps its floor and the worst setup slack does not
# fall. Without that guard, R13's partitions 3 and 7 came 21 ps later, which brought the skew from 129 to
# about 108 ps but took setup from -38.4 to -59.8 ps on their plane_busy paths.
proc bank_pin_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]
}

# Buffers above a partition's clock pin whose branch feeds partitions, and at most TOP_ECO_BRANCH_REGISTERS of
# the top's registers, nearest first: a swap in one of them moves every partition and register below it. The
# chain above R16's partition 1 also fed a chain of delay buffers to top registers, so that none of its buffers
# could be traded and the partition stayed 19.4 ps over the target. The top registers below a candidate are
# read with the partitions where the span of the arrivals is measured.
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
# The limit binds the span from the earliest registers, a partition's or the top's, to the latest, not the
# squared errors: R16's partition 1 stayed 19.4 ps over the target, where each swap above it moved a partition
# at the target as well, and the skew read flat was 107.0 ps. The span over the limit less the margin counts
# its square ten times over the squared errors.
# The top registers below the candidates are read at each trial; the others stay where they are.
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
# Hold may not fall under the margin, or under what the trades have reached where that is less.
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

# The trades may take paths into the partitions' neighbours under the margin again: one more Vt repair.
vt_repair
report_eco "After the second Vt repair"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# SIZING
# Paths still under the setup margin after the Vt repair take other drives: on each, the data cell whose
# other drive strength of the same function and flavour most raises the endpoint's slack, one cell a path a
# round, as long as hold keeps its floor and neither the worst setup slack nor the total negative slack
# falls. A sized cell has another width, so the apply session legalises it among fixed neighbours and routes
# its nets again (R16: scan_in[123] reached partition 5 over 23 fF behind a BUFx3 at SL, 91 ps of slew).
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
# A path from an input port under TOP_ECO_PORT_HOLD_MARGIN at the slow corner, where the flat reading moves the
# reference (R17: -13.9 ps flat at SS, +9.2 ps in sign-off; both readings passed at FF), takes a slower cell
# in place of the first data cell after the port: a smaller drive of the same function, or the same cell in a
# slower flavour. Of the candidates that keep the setup slack through the cell at TOP_ECO_PORT_SETUP_MARGIN (or
# where it stood, if lower), the slew of the driver and its loads within the slew target and no new
# capacitance violation, the one that just reaches the margin is taken, else the one that comes nearest.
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
# The sized cells' nets read their extraction again, with the new pins' loads.
read_extraction
refresh_budgets
report_eco "After the sizing"

# PARTITION PIN HOLD
# The partitions' views read hold at their input pins better than flat timing of both netlists does (R18: +1.8
# ps at FF into partition 3's rst_n, +0.1 ps flat). A path into a partition pin under
# TOP_ECO_PARTITION_HOLD_MARGIN at the fast corner takes a slower cell in place of one of its data cells, as
# the port hold step does, nearest the pin first. Flops keep their cells: after a flop's swap the session read
# the worst setup slack as -1,684 ps, although a session with that swap alone read it unchanged.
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
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
puts "Ports: setup to output ports and hold from input ports"
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner slow -from [all_inputs -no_clocks] -group_path_count 5 -endpoint_path_count 1 -format end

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
