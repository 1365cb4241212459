# ECO ROUTE REPAIR
# Reads the apply session's routed database and its router report. A marker on a net that the ECO routed
# again is the ECO's own: those nets' wires are destroyed and routed again, with another order of the
# router's nets in each round, up to TOP_ECO_REPAIR_ROUNDS rounds. While they are routed, an obstruction on
# the marker's layer fills the marker's box, stretched by 50 nm along its length, so that the wire keeps
# its spacing from the other shape; the obstructions are removed before the database is written.
# A marked net that the starting database (5_2_route_base.odb, routed without markers) holds is routed
# along the path of its wire there: its global route is replaced by one global-route box for each wire
# segment and via of that wire, so that the router finds again the tracks that the net held before the ECO,
# which the ECO's destroying of its wire set free. The global route of the apply session can hold a net to
# rows whose free tracks all pass too near a power via landing (R31: an M6 spacing of 31 nm beside a 54 nm
# wide VDD landing, where the kit asks for 72 nm), while the net's wire before the ECO crossed there on M4.
# A marked net that the starting database does not hold (a hold buffer's new net) has its global route
# widened by one row of global-route cells on each side of the marker's layer, within 1 um of the marker.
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

# Global-route boxes of a net's wire in another database: one box for each wire segment on its layer and
# one at each via on both of its layers, as layer name and box in database units
proc wire_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      break
    }
    if { $op == 0 || $op == 1 || $op == 2 } {
      # a path, a junction or a short: a new start on the decoder's layer
      set layer [$decoder getLayer]
      set last {}
    } elseif { $op == 3 || $op == 4 || $op == 5 } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] == 2 } {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend boxes [list [$layer getName] [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] \
          [expr { max($x1, $x2) + 1 }] [expr { max($y1, $y2) + 1 }]]
      }
      set last $point
    } elseif { $op == 6 || $op == 7 } {
      set via [expr { $op == 6 ? [$decoder getVia] : [$decoder getTechVia] }]
      if { [llength $last] != 2 } {
        utl::error FLW 998 "ECO repair: a via without a point in the wire of [$net getName]"
      }
      lassign $last x y
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      foreach via_layer [list $bottom $top] {
        lappend boxes [list [$via_layer getName] $x $y [expr { $x + 1 }] [expr { $y + 1 }]]
      }
      set layer [expr { [$layer getName] == [$bottom getName] ? $top : $bottom }]
    }
  }
  return $boxes
}

# The net's global route replaced by the boxes of its wire in the starting database
proc base_guides { net base_net } {
  set tech [ord::get_db_tech]
  set boxes [wire_boxes $base_net]
  if { [llength $boxes] == 0 } {
    return 0
  }
  # each layer's via layer as the global router gave it for this net
  set via_layers [dict create]
  foreach guide [$net getGuides] {
    dict set via_layers [[$guide getLayer] getName] [$guide getViaLayer]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    if { [dict exists $via_layers $layer_name] } {
      set via_layer [dict get $via_layers $layer_name]
    } else {
      set via_layer [$tech findRoutingLayer [expr { min([$layer getRoutingLevel] + 1, [$tech getRoutingLayerCount]) }]]
    }
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $rect 0
  }
  puts "ECO repair: [$net getName] takes [llength $boxes] global-route boxes from its wire in the starting database"
  return 1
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

# The starting database, read beside the design to give marked nets the path of their wire before the ECO
set base_path $::env(RESULTS_DIR)/5_2_route_base.odb
if { ![file exists $base_path] } {
  utl::error FLW 990 "ECO repair: no starting database $base_path"
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base_block [[$base_db getChip] getBlock]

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
  }
  foreach name $marked {
    set net [$block findNet $name]
    set base_net [$base_block findNet $name]
    if { $base_net != "NULL" && [base_guides $net $base_net] } {
      continue
    }
    foreach box $boxes {
      if { [lindex $box 5] == $name } {
        widen_guides $net [lrange $box 0 4]
      }
    }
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
