# ECO ROUTE REPAIR
# Reads the apply session's routed database and its router report. A marker on a net that the ECO routed
# again is the ECO's own: those nets' wires are destroyed and routed again, with another order of the
# router's nets in each round, up to TOP_ECO_REPAIR_ROUNDS rounds. While they are routed, an obstruction on
# the marker's layer fills the marker's box, stretched by 50 nm along its length, so that the wire keeps
# its spacing from the other shape; the obstructions are removed before the database is written. R31's
# apply left one such marker (M6 spacing between a resized feed buffer's net and a VDD via landing) after
# the router's two iterations. Routed again alone, the net took the same track; with the obstruction, the
# router shorted it, because the net's global route holds it to that M6 row and the row's other tracks are
# taken. Each round therefore also widens the marked net's global route on the marker's layer by one row of
# global-route cells on each side, within 1 um of the marker, so that the router may leave that row.
# The session writes 5_2_route.odb, changed or not, and names the report of its last routing in
# eco_route_report.txt for the marker comparison.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_apply.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc repair_route { report seed } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend arguments -or_seed $seed -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION)
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$report \
    -output_maze $::env(RESULTS_DIR)/[file rootname $report]_maze.log {*}$arguments -verbose 1
}

# Routed nets named in the markers of a router report, and those markers' boxes with a routed net of each;
# every marker must parse
proc marked_routed_nets { report routed } {
  set stream [open $report r]
  set marked [dict create]
  set boxes {}
  set markers 0
  set pending 0
  set hit ""
  while { [gets $stream line] >= 0 } {
    if { [string trim $line] == "" } {
      continue
    }
    if { [regexp {^violation type: } $line] } {
      if { $pending } {
        utl::error FLW 991 "ECO repair: a marker without a box in $report"
      }
      set pending 1
      set hit ""
      incr markers
    } elseif { [regexp {^\tsrcs: (.*)$} $line -> sources] && $pending } {
      foreach source $sources {
        if { [string match net:* $source] && [dict exists $routed [string range $source 4 end]] } {
          dict set marked [string range $source 4 end] 1
          set hit [string range $source 4 end]
        }
      }
    } elseif { [regexp {^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 -> x1 y1 x2 y2 layer] && $pending } {
      if { $hit != "" } {
        lappend boxes [list $layer $x1 $y1 $x2 $y2 $hit]
      }
      set pending 0
    } elseif { ![regexp {^\tcomment: } $line] } {
      utl::error FLW 992 "ECO repair: unparsed line in $report: $line"
    }
  }
  close $stream
  if { $pending } {
    utl::error FLW 991 "ECO repair: a marker without a box in $report"
  }
  puts "ECO repair: $markers markers in $report, [dict size $marked] routed nets among them"
  return [list [dict keys $marked] $boxes]
}

# The marked net's global route on the marker's layer, within 1 um of the marker, widened by one cell of
# the global route on each side across the layer's direction
proc widen_guides { net box } {
  lassign $box layer_name x1 y1 x2 y2
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set wx1 [expr { round(($x1 - 1.0) * $units) }]
  set wy1 [expr { round(($y1 - 1.0) * $units) }]
  set wx2 [expr { round(($x2 + 1.0) * $units) }]
  set wy2 [expr { round(($y2 + 1.0) * $units) }]
  set added 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set gbox [$guide getBox]
    if { [$layer getName] != $layer_name || [$gbox xMax] <= $wx1 || [$gbox xMin] >= $wx2
         || [$gbox yMax] <= $wy1 || [$gbox yMin] >= $wy2 } {
      continue
    }
    set gx1 [$gbox xMin]
    set gy1 [$gbox yMin]
    set gx2 [$gbox xMax]
    set gy2 [$gbox yMax]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set step [expr { $gy2 - $gy1 }]
      set gy1 [expr { $gy1 - $step }]
      set gy2 [expr { $gy2 + $step }]
    } else {
      set step [expr { $gx2 - $gx1 }]
      set gx1 [expr { $gx1 - $step }]
      set gx2 [expr { $gx2 + $step }]
    }
    set rect [odb::Rect]
    $rect init $gx1 $gy1 $gx2 $gy2
    odb::dbGuide_create $net $layer [$guide getViaLayer] $rect 0
    incr added
  }
  puts "ECO repair: [$net getName] has $added global-route boxes widened on $layer_name"
}

# An obstruction over a marker's box, stretched by 50 nm at both ends of its longer side
proc marker_obstruction { box } {
  lassign $box layer_name x1 y1 x2 y2
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer == "NULL" } {
    utl::error FLW 997 "ECO repair: no layer $layer_name"
  }
  set units [$block getDbUnitsPerMicron]
  foreach name {x1 y1 x2 y2} {
    set $name [expr { round([set $name] * $units) }]
  }
  set stretch [expr { round(0.05 * $units) }]
  if { $x2 - $x1 >= $y2 - $y1 } {
    set x1 [expr { $x1 - $stretch }]
    set x2 [expr { $x2 + $stretch }]
  } else {
    set y1 [expr { $y1 - $stretch }]
    set y2 [expr { $y2 + $stretch }]
  }
  puts "ECO repair: obstruction on $layer_name at ($x1 $y1) ($x2 $y2) in database units"
  return [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}

# A session that made only Vt swaps routed nothing and leaves nothing to repair.
set routed [dict create]
if { [file exists $::env(RESULTS_DIR)/eco_routed_nets.txt] } {
  set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt r]
  while { [gets $stream line] >= 0 } {
    if { [string trim $line] != "" } {
      dict set routed [string trim $line] 1
    }
  }
  close $stream
}
if { [dict size $routed] == 0 } {
  puts "ECO repair: the apply session routed no net"
  close [open $::env(RESULTS_DIR)/eco_checked_nets.txt w]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

set report 5_2_eco_route_drc.rpt
set round 0
set obstructions {}
set placed {}
while { 1 } {
  lassign [marked_routed_nets $::env(REPORTS_DIR)/$report $routed] marked boxes
  if { [llength $marked] == 0 } {
    break
  }
  incr round
  if { $round > $::env(TOP_ECO_REPAIR_ROUNDS) } {
    utl::error FLW 994 "ECO repair: markers stay on [join $marked { }] after $::env(TOP_ECO_REPAIR_ROUNDS) rounds"
  }
  foreach name $marked {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 995 "ECO repair: no net $name"
    }
    puts "ECO repair: round $round routes $name again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach box $boxes {
    lassign $box layer_name
    if { [[[ord::get_db_tech] findLayer $layer_name] getType] != "ROUTING" || [lsearch -exact $placed $box] >= 0 } {
      continue
    }
    lappend placed $box
    lappend obstructions [marker_obstruction [lrange $box 0 4]]
    widen_guides [$block findNet [lindex $box 5]] [lrange $box 0 4]
  }
  set report 5_2_eco_repair_${round}_drc.rpt
  repair_route $report [expr { $round + 1 }]
  if { ![design_is_routed] } {
    utl::error FLW 996 "ECO repair: the design has unrouted nets after round $round"
  }
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "ECO repair: $round rounds; last router report $report"
set stream [open $::env(RESULTS_DIR)/eco_checked_nets.txt w]
puts $stream [join [dict keys $routed] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/eco_route_report.txt w]
puts $stream $report
close $stream
write_db $::env(RESULTS_DIR)/5_2_route.odb
