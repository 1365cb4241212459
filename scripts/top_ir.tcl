set supply $::env(IR_SUPPLY)
set out_dir $::env(IR_OUT_DIR)
set nets [list VDD $supply VSS 0.0]
set failures {}

proc stop {text} {
  puts "FAIL $text"
  puts "TOP IR FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing file '$path'"
  }
  return $path
}

# INPUTS
source [need_file $::env(IR_INPUTS)]
foreach name {limit_pct feed_points partition_power_mw} {
  if {![info exists $name]} {
    stop "$::env(IR_INPUTS) does not set $name"
  }
}

# LIBERTY
# The partitions get no liberty, so their load is only the one given to PSM below.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need_file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]]
  }
  read_liberty [need_file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib] 0]]
}

# DESIGN AND PARASITICS
read_db [need_file $::env(IR_ODB)]
read_spef [need_file $::env(IR_SPEF)]
set ::clock_tree_built 1
read_sdc [need_file $::env(IR_SDC)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD-CELL POWER
read_vcd -scope $::env(IR_SCOPE) [need_file $::env(IR_VCD)]
source [need_file $::env(IR_ACTIVITY)]
sta::with_output_to_variable text { report_power -digits 6 }
set groups {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    if {![string is double -strict $total]} {
      stop "unparsed power line: $line"
    }
    dict set groups $group $total
  }
}
foreach group {Macro Total} {
  if {![dict exists $groups $group]} {
    stop "report_power has no $group line"
  }
}
# PSM adds a power given to an instance to the one STA finds for it.
if {[dict get $groups Macro] != 0} {
  stop "STA reports macro power, which PSM would count twice"
}
set cell_power [dict get $groups Total]
if {$cell_power <= 0} {
  stop "no standard-cell power from $::env(IR_VCD)"
}
puts [format "standard cells: %.3f mW" [expr {$cell_power * 1e3}]]

# LANDING POINTS
# A landing point is a via of the top whose bottom layer is the partition's supply pin layer. It must sit
# on a pin of its own net, which also proves the mirrored frames.
proc to_local {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  stop "[$inst getName]: orientation [$inst getOrient] is not handled"
}

proc pin_boxes {master net_name} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    stop "[$master getName] has no $net_name pin"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    stop "[$master getName] has no $net_name pin shape"
  }
  return $boxes
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  stop "no partition instance in $::env(IR_ODB)"
}

proc supply_vias {net} {
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias [list [$via getBottomLayer] {*}[$box getViaXY] [$box getDX] [$box getDY]]
    }
  }
  return $vias
}

set landings {}
set landing_layer ""
foreach {net_name voltage} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }
  set vias [supply_vias $net]
  foreach inst $partitions {
    set pins [pin_boxes [$inst getMaster] $net_name]
    set pin_layer [[lindex $pins 0] getTechLayer]
    if {$landing_layer ne "" && $pin_layer ne $landing_layer} {
      stop "[$inst getName]: $net_name pins on [$pin_layer getName], other pins on [$landing_layer getName]"
    }
    set landing_layer $pin_layer
    set points {}
    foreach via $vias {
      lassign $via layer x y
      if {$layer ne $pin_layer || ![inside [$inst getBBox] $x $y]} {
        continue
      }
      lassign [to_local $inst $x $y] local_x local_y
      set hit 0
      foreach pin $pins {
        if {[inside $pin $local_x $local_y]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        stop [format "%s: via at (%.3f, %.3f) lands off the %s pins of %s" $net_name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net_name [$inst getName]]
      }
      lappend points [list $x $y]
    }
    if {[llength $points] == 0} {
      stop "$net_name: no via of the top lands on [$inst getName]"
    }
    dict set landings [$inst getName] $net_name $points
  }
}

# PARTITION LOAD
# Each partition draws its power evenly through its landing points, so the figure ends at its pins and its
# own straps are left to its own analysis. As a macro, it would draw the current at the middle of each pin
# shape, along its straps.
set side [$landing_layer getWidth]
set size [format %.4f [expr {double($side) / $dbu}]]
set lef $out_dir/landing.lef
set handle [open $lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO ir_landing\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$landing_layer getName] ;"
  puts $handle "        RECT 0 0 $size $size ;\n    END\n  END $net_name"
}
puts $handle "END ir_landing\n\nEND LIBRARY"
close $handle
read_lef -library $lef
set landing_master [[ord::get_db] findMaster ir_landing]

foreach inst $partitions {
  set name [$inst getName]
  foreach {net_name voltage} $nets {
    [$inst findITerm $net_name] disconnect
    set points [dict get $landings $name $net_name]
    set index 0
    foreach point $points {
      set load [odb::dbInst_create $block $landing_master ${name}_landing_${net_name}_$index]
      $load setLocation [expr {[lindex $point 0] - $side / 2}] [expr {[lindex $point 1] - $side / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect [$block findNet $net_name]
      set_pdnsim_inst_power -inst [$load getName] -power [expr {$partition_power_mw * 1e-3 / [llength $points]}]
      incr index
    }
  }
}
puts [format "partitions: %d at %.4f mW" [llength $partitions] $partition_power_mw]
set load_power [expr {$cell_power + [llength $partitions] * $partition_power_mw * 1e-3}]

# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance.
source [need_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MESH NODES
# PSM gives a via wider than ten pitches of its layers one node per cut, and links each node of a strap to its
# nearest unlinked neighbour in x order. The V7 and V8 cut nodes beside the centre lines of the vertical M7 and
# M9 straps then leave the straps open at every array, so the layers above the landing layer get a pitch in
# memory that lumps those arrays at their centres.
set widest 0
foreach {net_name voltage} $nets {
  foreach via [supply_vias [$block findNet $net_name]] {
    lassign $via layer x y dx dy
    if {[$layer getRoutingLevel] > [$landing_layer getRoutingLevel]} {
      set widest [expr {max($widest, $dx, $dy)}]
    }
  }
}
set mesh_pitch [expr {$widest / 10 + 1}]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] > [$landing_layer getRoutingLevel] && [$layer getPitch] < $mesh_pitch} {
    $layer setPitch $mesh_pitch
  }
}
puts [format "mesh layers above %s: pitch %.3f um for PSM" [$landing_layer getName] [expr {double($mesh_pitch) / $dbu}]]

# FEED POINTS
# PSM moves a source that misses the grid to the nearest node of the net's top layer, so every point is
# checked against the net's own straps on that layer first.
proc write_sources {net_name voltage path} {
  global block dbu feed_points failures
  set top_level 0
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] == 0} {
    lappend failures "$net_name: no strap"
    return 0
  }
  set top_layer [[[lindex $straps 0] getTechLayer] getName]

  set lines {}
  set bad 0
  foreach point $feed_points {
    lassign $point point_net layer x y
    if {$point_net ne $net_name} {
      continue
    }
    if {$layer ne $top_layer} {
      lappend failures "$net_name: feed point on $layer, where the grid's top layer is $top_layer"
      incr bad
      continue
    }
    set size 0
    foreach box $straps {
      if {[inside $box [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        set size [expr {min([$box getDX], [$box getDY])}]
        break
      }
    }
    if {$size == 0} {
      lappend failures [format "%s: feed point %s (%.3f, %.3f) is not on a %s strap" $net_name $layer $x $y $net_name]
      incr bad
      continue
    }
    lappend lines [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($size) / $dbu}] $voltage]
  }
  if {$bad > 0} {
    return 0
  }
  if {[llength $lines] == 0} {
    lappend failures "$net_name: no feed point"
    return 0
  }
  set handle [open $path w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  return [llength $lines]
}

# ANALYSIS
# The report gives three digits, so the figures come from the sink voltages and are checked against it.
# With ideal sources the worst node of the grid is a sink.
proc analyse {net_name voltage feeds} {
  global supply out_dir load_power failures
  set sources $out_dir/$net_name.vsrc
  set voltages $out_dir/$net_name.voltage.csv
  file delete -force $voltages
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::redirectStringBegin
  set status [catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$status} {
    lappend failures "$net_name: analyze_power_grid stopped: $message"
    return {}
  }
  if {[regexp {PSM-00(38|39)} $text]} {
    lappend failures "$net_name: the grid has unconnected shapes or instances"
    return {}
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> reported]
      || ![string is double -strict $power] || ![string is double -strict $reported]} {
    lappend failures "$net_name: unparsed PSM report"
    return {}
  }
  if {abs($power - $load_power) > 0.01 * $load_power} {
    lappend failures [format "%s: PSM sees %.3f mW of load, %.3f mW expected" $net_name \
                        [expr {$power * 1e3}] [expr {$load_power * 1e3}]]
    return {}
  }

  if {![file readable $voltages]} {
    lappend failures "$net_name: no voltage file from PSM"
    return {}
  }
  set handle [open $voltages]
  gets $handle
  set worst -1
  set sinks 0
  set partition_worst {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $handle
      lappend failures "$net_name: unparsed voltage line: $line"
      return {}
    }
    lassign $fields inst term layer x y node_voltage
    set drop [expr {abs($voltage - $node_voltage)}]
    incr sinks
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.2f, %.2f)" $inst $x $y]
    }
    if {[regexp "^(.*)_landing_${net_name}_\\d+\$" $inst -> partition]} {
      if {![dict exists $partition_worst $partition] || $drop > [dict get $partition_worst $partition]} {
        dict set partition_worst $partition $drop
      }
    }
  }
  close $handle
  if {$sinks == 0} {
    lappend failures "$net_name: PSM wrote no sink voltage"
    return {}
  }
  if {abs($worst - $reported) > 0.006 * $reported + 1e-6} {
    lappend failures [format "%s: worst sink drop %.3f mV disagrees with the reported %.3f mV" $net_name \
                        [expr {$worst * 1e3}] [expr {$reported * 1e3}]]
    return {}
  }
  return [list $feeds $sinks $worst $where $partition_worst]
}

set results {}
foreach {net_name voltage} $nets {
  set feeds [write_sources $net_name $voltage $out_dir/$net_name.vsrc]
  if {$feeds > 0} {
    set result [analyse $net_name $voltage $feeds]
    if {$result ne ""} {
      dict set results $net_name $result
    }
  }
}

# RESULT
puts [format "%-9s %10s %10s %10s %10s" partition "VDD pts" "VDD (mV)" "VSS pts" "VSS (mV)"]
foreach inst $partitions {
  set name [$inst getName]
  set row [format "%-9s" $name]
  foreach {net_name voltage} $nets {
    set drop "-"
    if {[dict exists $results $net_name]} {
      set partition_worst [lindex [dict get $results $net_name] 4]
      if {[dict exists $partition_worst $name]} {
        set drop [format "%.3f" [expr {1e3 * [dict get $partition_worst $name]}]]
      }
    }
    append row [format " %10d %10s" [llength [dict get $landings $name $net_name]] $drop]
  }
  puts $row
}
puts ""
puts [format "%-4s %6s %8s %11s %16s %8s %7s  %s" net feeds sinks "load (mW)" "worst drop (mV)" drop limit "worst sink"]
dict for {net_name result} $results {
  lassign $result feeds sinks worst where
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "%-4s %6d %8d %11.3f %16.3f %7.3f%% %6.2f%%  %s" $net_name $feeds $sinks [expr {$load_power * 1e3}] \
          [expr {$worst * 1e3}] $drop_pct $limit_pct $where]
  if {$drop_pct > $limit_pct} {
    lappend failures [format "%s: static drop over %.1f%% of the supply" $net_name $limit_pct]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0 || [dict size $results] != 2} {
  puts "TOP IR FAIL"
  exit 1
}
puts "TOP IR PASS"
exit 0
