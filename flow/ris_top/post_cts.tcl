# LONG CLOCK LEAVES
# The tree builder closes a branch once it holds 15 sinks, however far apart they lie, and along the top's
# long spine that left leaf nets over 250 um wide with clock-pin slews near 300 ps. Each such leaf gets one
# buffer for every group of its register, gate and partition pins that fits in a window of TOP_CLOCK_LEAF_SPAN,
# and so does a leaf whose driver stands further than that from a sink.
# Buffers of the tree itself stay where the builder put them.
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

source [file join [file dirname [info script]] .. common post_cts.tcl]
