set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest net of the root tree that feeds clock gates. The SRAM is then clocked
# ahead of the gated flops that drive it, by about a gate and its subtree, which the 50 ps hold at its inputs needs.
# A level without SRAMs of its own (the top) has none to hang.
if { [llength $::sram_clock_pins] > 0 } {
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        incr gates
      }
    }
    if { $gates > 0 } {
      lappend leaves [list $net [[$driver getInst] getLocation]]
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 951 "no clock tree net that feeds a clock gate"
  }
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net location
      set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "Clock pin %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
      [expr { double($best_distance) / $dbu }]]
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Sourced again so that the clocks are propagated and the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
}

# TIMING REPAIR
# Nearly every scan link (QN straight to SI) misses the hold margin at the fast corner and takes a buffer,
# which is more than the default ceiling of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
