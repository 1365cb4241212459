source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GLOBAL ROUTE
# A short trial on the placed design, to size the spine.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set report_name $::env(REPORTS_DIR)/3_9_route_trial_congestion.rpt
file delete -force $report_name
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $report_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE CUT
# Horizontal wires across the vertical line through the die centre, inside the spine, against the tracks there.
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set spine_bottom [[[$block findInst u_bank4] getBBox] yMax]
set spine_top [[[$block findInst u_bank0] getBBox] yMin]
set crossing [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if { [$layer getDirection] == "HORIZONTAL" && [$box xMin] < $middle && [$box xMax] > $middle
         && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top } {
      dict incr crossing [$layer getName]
    }
  }
}
set wires 0
set tracks 0
foreach layer_name {M2 M4 M6} {
  set layer [[$block getTech] findLayer $layer_name]
  set count [expr { [dict exists $crossing $layer_name] ? [dict get $crossing $layer_name] : 0 }]
  set available [expr { ($spine_top - $spine_bottom) / [$layer getPitchY] }]
  incr wires $count
  incr tracks $available
  puts [format "Spine centre %s: %4d wires on %4d tracks (%.0f%%)" $layer_name $count $available \
    [expr { 100.0 * $count / $available }]]
}
puts [format "Spine centre: %d wires on %d tracks (%.0f%%) of a %.2f um spine" $wires $tracks \
  [expr { 100.0 * $wires / $tracks }] [expr { double($spine_top - $spine_bottom) / $dbu }]]

# TIMING ON THE ROUTE
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "%-5s setup worst slack %8.1f ps, TNS %10.1f ps after global route" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
}

# OVERFLOW BY REGION
# The congestion report names every overflowing gcell, so it is summed here by row and spine.
# The router writes no report when nothing overflows. Its congestion markers must then be absent too.
set overflow [dict create south 0 spine 0 north 0]
if { [file exists $report_name] } {
  set report [open $report_name]
  foreach {match amount y} [regexp -all -inline {overflow:(\d+)\s+bbox = \([\d.]+, ([\d.]+)\)} [read $report]] {
    set y [expr { $y * $dbu }]
    set region [expr { $y < $spine_bottom ? "south" : ($y < $spine_top ? "spine" : "north") }]
    dict incr overflow $region $amount
  }
  close $report
} else {
  foreach category [$block getMarkerCategories] {
    if { [$category getName] == "Global route" && [$category getMarkerCount] > 0 } {
      utl::error FLW 963 "global route marked congestion but wrote no report"
    }
  }
}
dict for {region amount} $overflow {
  puts [format "Overflow in the %-5s %8d" $region $amount]
}
