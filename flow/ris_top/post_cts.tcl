# LONG CLOCK LEAVES
# The tree builder closes a branch at 15 sinks however far apart they lie, which left leaves over 250 um wide
# on the spine. Buffers of the tree itself stay where the builder put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr { round($::env(TOP_CLOCK_LEAF_SPAN) * $dbu) }]
set leaf_buffer [lindex $::env(CTS_BUF_LIST) 0]
set groups 0
set leaves 0

foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set reach 0
  foreach sink $sinks {
    set reach [expr { max($reach, abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y)) }]
  }
  if { [lindex $sinks end 0] - [lindex $sinks 0 0] <= $span && [lindex $ys end] - [lindex $ys 0] <= $span
       && $reach <= $span } {
    continue
  }
  incr leaves

  set group {}
  foreach sink [concat $sinks [list {}]] {
    if { $sink != {} && ($group == {} || [lindex $sink 0] - [lindex $group 0 0] <= $span) } {
      lappend group $sink
      continue
    }
    set pins {}
    set x 0
    set y 0
    foreach member $group {
      set iterm [lindex $member 2]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set x [expr { $x + [lindex $member 0] }]
      set y [expr { $y + [lindex $member 1] }]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
      -location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]] \
      -buffer_name clkleaf_$groups -net_name clkleaf_net_$groups
    incr groups
    set group [list $sink]
  }
}
puts "Split $leaves long clock leaves into $groups groups"
detailed_placement

# SMALL DELAY CHAINS
# The builder's chains of its root buffer drew half of the top's idle standard-cell power, about 8 uW each.
# Inner buffers become small ones, and enough are taken out that each chain keeps about its delay.
lassign $::env(TOP_CLOCK_SMALL_DELAY) small_buffer small_step
set small_master [[ord::get_db] findMaster $small_buffer]

# The builder names its chain buffers delaybuf_*, in the module of the branch that they feed.
proc chain_buffer { inst } {
  return [string match delaybuf_* [lindex [split [$inst getName] /] end]]
}

proc chain_next { inst } {
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [chain_buffer [lindex $loads 0]] } {
    return [lindex $loads 0]
  }
  return ""
}

set starts {}
foreach inst [$block getInsts] {
  if { ![chain_buffer $inst] } {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver == "NULL" || [chain_next [$driver getInst]] == "" } {
    lappend starts $inst
  }
}
set slimmed 0
set removed 0
foreach start $starts {
  set chain [list $start]
  while { [set next [chain_next [lindex $chain end]]] != "" } {
    lappend chain $next
  }
  # The last buffer stays a tree buffer unless it drives one or two tree cells close by.
  set last [lindex $chain end]
  set near 1
  set loads 0
  lassign [$last getLocation] x y
  foreach iterm [[[$last getFirstOutput] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr loads
    lassign [[$iterm getInst] getLocation] load_x load_y
    if { ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] || abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu } {
      set near 0
    }
  }
  set inner [expr { $near && $loads <= 2 ? $chain : [lrange $chain 0 end-1] }]
  set keep [expr { int(round([llength $inner] * $::env(TOP_CLOCK_DELAY_STEP) / double($small_step))) }]
  foreach inst [lrange $inner 0 [expr { [llength $inner] - $keep - 1 }]] {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst getFirstOutput] getNet]
    foreach iterm [$output_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  foreach inst [lrange $inner end-[expr { $keep - 1 }] end] {
    if { $keep > 0 } {
      $inst swapMaster $small_master
      incr slimmed
    }
  }
}
puts "Tree builder's chains: [llength $starts], $slimmed buffers made small and $removed taken out"

# The builder's dummy loads only even out its own branches, which the balance below does at the registers.
set dummies 0
foreach inst [$block getInsts] {
  if { [string match clkload* [lindex [split [$inst getName] /] end]] } {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "Removed $dummies dummy loads"
detailed_placement

# BALANCE ACROSS THE HIERARCHY
# A chain goes onto the highest net whose whole subtree is early. Chains below the clock gates alone left
# the gates' clock pins up to 250 ps ahead of their registers, and the enables missed setup by up to 180 ps.
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set ::dbu $dbu
set ::bank_latency [expr { $::env(TOP_BANK_CLOCK_LATENCY) + $::env(TOP_BANK_CLOCK_ADVANCE) }]
set ::delay_step $::env(TOP_CLOCK_DELAY_STEP)
set ::delay_buffer $leaf_buffer
lassign $::env(TOP_CLOCK_SMALL_DELAY) ::small_delay_buffer ::small_delay_step
set ::delay_buffers 0
set clock_root [$block findNet core_clk]

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match BUF* $master] || ([string match ICG* $master] && $pin == "CLK") } {
      set output [$inst getFirstOutput]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend sinks [list tree $iterm [$output getNet]]
      }
    } elseif { ([string match DF* $master] || [string match SDF* $master]) && $pin == "CLK" } {
      lappend sinks [list register $iterm]
    } elseif { [[$inst getMaster] isBlock] && $pin == "core_clk" } {
      lappend sinks [list partition $iterm]
    }
  }
  return $sinks
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A partition counts as its clock pin plus its own register latency and the advance.
proc sink_arrival { kind iterm } {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if { $kind == "partition" } {
    return [expr { $arrival + $::bank_latency }]
  }
  return $arrival
}

proc collect_arrivals { net } {
  set arrivals {}
  foreach sink [clock_sinks $net] {
    lassign $sink kind iterm child
    if { $kind == "tree" } {
      lappend arrivals {*}[collect_arrivals $child]
    } else {
      lappend arrivals [list [sink_arrival $kind $iterm] [[$iterm getInst] getName]]
    }
  }
  return $arrivals
}

# Smallest lag below each net
proc measure_lag { net target } {
  set lag 1e30
  foreach sink [clock_sinks $net] {
    lassign $sink kind iterm child
    if { $kind == "tree" } {
      set lag [expr { min($lag, [measure_lag $child $target]) }]
    } else {
      set sink_lag [expr { $target - [sink_arrival $kind $iterm] }]
      set ::sink_lag([[$iterm getInst] getName]) $sink_lag
      set lag [expr { min($lag, $sink_lag) }]
    }
  }
  set ::clock_lag([$net getName]) $lag
  return $lag
}

# A chain in front of the given loads, placed at the net's driver. Each new buffer goes ahead of the one
# before, so the first one, a tree buffer, drives the loads, and the rest are small. Returns the delay added.
proc insert_chain { net loads lag } {
  if { $lag > 1e3 || [llength $loads] == 0 } {
    return 0
  }
  if { $lag < $::delay_step } {
    return 0
  }
  set small [expr { int(floor(($lag - $::delay_step) / $::small_delay_step)) }]
  set cells [concat [list $::delay_buffer] [lrepeat [expr { max(0, $small) }] $::small_delay_buffer]]
  set added [expr { $::delay_step + max(0, $small) * $::small_delay_step }]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 963 "clock net [$net getName] has no driving cell to place a delay chain at"
  }
  lassign [[$driver getInst] getLocation] x y

  # One or two tree cells close to the driver need no tree buffer to drive them.
  set near 1
  foreach pin $loads {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] load_x load_y
    if { ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || abs($load_x - $x) + abs($load_y - $y) > 20 * $::dbu } {
      set near 0
    }
  }
  if { $near && [llength $loads] <= 2 } {
    set small [expr { int(floor($lag / $::small_delay_step)) }]
    if { $small == 0 } {
      return 0
    }
    set cells [lrepeat $small $::small_delay_buffer]
    set added [expr { $small * $::small_delay_step }]
  }
  set location [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
  foreach cell $cells {
    set name clkdelay_$::delay_buffers
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    set loads [get_pins "[$buffer getName]/A"]
    incr ::delay_buffers
  }
  return $added
}

# Added is the delay already put in above this net. Lags are those measured before the pass.
proc add_delay { net added } {
  set sinks [clock_sinks $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [sta_pin $iterm]
    }
  }
  set added [expr { $added + [insert_chain $net $loads [expr { $::clock_lag([$net getName]) - $added }]] }]

  # Registers and partitions on a net that also feeds earlier branches get chains of their own.
  set registers {}
  set register_lag 1e30
  foreach sink $sinks {
    lassign $sink kind iterm child
    if { $kind != "tree" } {
      set lag [expr { $::sink_lag([[$iterm getInst] getName]) - $added }]
    }
    switch $kind {
      tree {
        # A clock gate in the lifted set takes its branch's chain in front of itself.
        if { [info exists ::lift_gate([[$iterm getInst] getName])] } {
          set extra [insert_chain $net [list [sta_pin $iterm]] [expr { $::clock_lag([$child getName]) - $added }]]
          add_delay $child [expr { $added + $extra }]
        } else {
          add_delay $child $added
        }
      }
      register {
        lappend registers [sta_pin $iterm]
        set register_lag [expr { min($register_lag, $lag) }]
      }
      partition { insert_chain $net [list [sta_pin $iterm]] $lag }
    }
  }
  insert_chain $net $registers $register_lag
}

# The target is the latest arrival before the first pass, so that chains that come out long do not
# raise it in the passes after. Chain lengths are rounded down, and the later passes add what is missing.
proc balance_passes { } {
  foreach pass {1 2 3} {
    estimate_parasitics -placement
    set arrivals [lsort -real -index 0 [collect_arrivals $::clock_root]]
    if { ![info exists ::balance_target] } {
      set ::balance_target [lindex $arrivals end 0]
    }
    set before $::delay_buffers
    array unset ::clock_lag
    array unset ::sink_lag
    measure_lag $::clock_root $::balance_target
    add_delay $::clock_root 0
    detailed_placement
    puts [format "Balance pass %d: %d registers from %.1f to %.1f ps, target %.1f ps, %d buffers added" $pass \
      [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] $::balance_target \
      [expr { $::delay_buffers - $before }]]
  }
}
set ::clock_root $clock_root
balance_passes

# CLOCK GATES LIFTED
# A chain below a clock gate puts its clock pin ahead of its registers and takes as much from the enable's
# setup (243 ps on a port's response gate in R12). Gates under TOP_GATE_SETUP_MARGIN get their branch's chain
# in front of them instead, and the balance is done again. The other chains stay below their gates, where
# they stop in idle.
array unset ::lift_gate
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if { $slack < $::env(TOP_GATE_SETUP_MARGIN) } {
      set ::lift_gate([$inst getName]) $slack
    }
  }
}
puts "Clock gates to lift: [array size ::lift_gate]"
foreach name [lsort [array names ::lift_gate]] {
  puts [format "  %s: enable slack %.1f ps" $name $::lift_gate($name)]
}
if { [array size ::lift_gate] > 0 } {
  set chains {}
  foreach inst [$block getInsts] {
    if { [string match clkdelay_* [lindex [split [$inst getName] /] end]] } {
      lappend chains $inst
    }
  }
  set undone 0
  foreach inst $chains {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst getFirstOutput] getNet]
    foreach iterm [$output_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr undone
  }
  puts "Balance taken out: $undone buffers"
  balance_passes
}

estimate_parasitics -placement
set arrivals [lsort -real -index 0 [collect_arrivals $clock_root]]
set chain_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkdelay_* [lindex [split [$inst getName] /] end]] } {
    incr chain_buffers
  }
}
puts [format "Balanced with %d buffers: %d registers from %.1f to %.1f ps" $chain_buffers [llength $arrivals] \
  [lindex $arrivals 0 0] [lindex $arrivals end 0]]
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
  puts [format "  %s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts [format "Partition %s clock pin at %.1f ps" [$inst getName] \
      [get_property [sta_pin [$inst findITerm core_clk]] arrival_max_rise]]
  }
}

# SCAN ORDER BY CLOCK LEAF
# A link between clock branches carries the tree's on-chip variation into its hold check, so each chain's
# flops are regrouped by leaf net. Groups keep the order of their first flop along the old chain.
proc scan_input_on { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
    if { $depth < 6 && [string match BUF* $master] } {
      set found [scan_input_on [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

# The pin on the last flop's QN net that reaches scan_out through buffers.
proc scan_output_pin { bterm } {
  set load $bterm
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match SDFH* $master] } {
      return [list $load $driver]
    }
    if { ![string match BUF* $master] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  utl::error FLW 964 "[$bterm getName] does not trace back to a scan flop through buffers"
}

proc scan_first_stage { inst } {
  return [expr { [string match $::env(SCAN_SYNC_MODULES) [[$inst getModule] getName]] \
    && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] }]
}

set first_port $::env(SCAN_FIRST_PORT)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %11s  %-50s %s" chain length inversions first_flop last_flop]
set leaf_links 0
set links 0
for { set chain 0 } { [set scan_in [$block findBTerm "scan_in\[[expr { $first_port + $chain }]\]"]] != "NULL" } { incr chain } {
  set scan_out [$block findBTerm "scan_out\[[expr { $first_port + $chain }]\]"]
  lassign [scan_output_pin $scan_out] out_load last_driver

  # Present order
  set input_net [$scan_in getNet]
  set sink [$input_net getITerms]
  if { [llength $sink] == 1 && [string match BUF* [[[[lindex $sink 0] getInst] getMaster] getName]] } {
    set input_net [[[[lindex $sink 0] getInst] findITerm Y] getNet]
  }
  set order {}
  set shift_in [scan_input_on $input_net 0]
  while { $shift_in != "" } {
    set inst [$shift_in getInst]
    lappend order $inst
    if { [$inst findITerm QN] == $last_driver } {
      break
    }
    set shift_in [scan_input_on [[$inst findITerm QN] getNet] 0]
  }
  if { [llength $order] == 0 || [lindex $order end] != [$last_driver getInst] } {
    utl::error FLW 965 "chain $chain could not be traced from [$scan_in getName] to [$scan_out getName]"
  }

  # Grouped by leaf
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]
  set last [lindex $order end]
  if { [scan_first_stage $last] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  # Restitched
  set previous $input_net
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_load disconnect
  $out_load connect $previous
  for { set index 1 } { $index < [llength $order] } { incr index } {
    incr links
    if { [[[lindex $order $index] findITerm CLK] getNet] == [[[lindex $order [expr { $index - 1 }]] findITerm CLK] getNet] } {
      incr leaf_links
    }
  }
  puts $report [format "%-6d %7d %11d  %-50s %s" $chain [llength $order] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "Scan chains regrouped by clock leaf: $leaf_links of $links links within one leaf"

# TIMING REPAIR
# Nearly every scan link (QN straight to SI) takes a hold buffer at the fast corner, more than the default
# ceiling of 20%.
estimate_parasitics -placement
puts "Clock tree before repair"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
}
if { $::env(TOP_CTS_HOLD_REPAIR) } {
  repair_timing_helper -max_buffer_percent 40
} else {
  repair_timing_helper -setup
}
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
