set supply $::env(IR_SUPPLY)
set out_dir $::env(IR_OUT_DIR)
set nets [list VDD $supply VSS 0.0]
set failures {}

proc stop {text} {
  puts "FAIL $text"
  puts "PARTITION IR FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing file '$path'"
  }
  return $path
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# INPUTS
source [need_file $::env(IR_INPUTS)]
foreach name {limit_pct macro_power_mw} {
  if {![info exists $name]} {
    stop "$::env(IR_INPUTS) does not set $name"
  }
}
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  source [need_file $::env(IR_CASE)]
}

# LIBERTY
# The SRAMs get no liberty, because PSM adds a power given to an instance to the one STA finds for it.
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
set partition [$block getName]

# SUPPLY PINS
# PSM can only take the sources on the top layer of the net's grid, which must be the pin layer.
set pins {}
foreach {net_name voltage} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "$partition has no net $net_name"
  }
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    stop "$partition has no $net_name pin"
  }
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getRoutingLevel] != $top_level} {
      stop "$partition: a $net_name pin is on [[$box getTechLayer] getName], below the top of its grid"
    }
  }
  dict set pins $net_name $boxes
}

# LANDING POINTS
# The top is read into a database of its own. A landing point is a via of the top whose bottom layer is the
# pin layer, taken into the partition's frame, where it must sit on a pin of its own net.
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

set top_db [odb::dbDatabase_create]
if {[catch {odb::read_db $top_db [need_file $::env(IR_TOP_ODB)]} message]} {
  stop "cannot read $::env(IR_TOP_ODB): $message"
}
set top [[$top_db getChip] getBlock]
if {[$top getDbUnitsPerMicron] != $dbu} {
  stop "$::env(IR_TOP_ODB) has [$top getDbUnitsPerMicron] units per um, $partition has $dbu"
}
set positions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend positions $inst
  }
}
if {[llength $positions] == 0} {
  stop "no instance of $partition in $::env(IR_TOP_ODB)"
}

set landings {}
foreach {net_name voltage} $nets {
  set pin_layer [[[lindex [dict get $pins $net_name] 0] getTechLayer] getName]
  set top_net [$top findNet $net_name]
  if {$top_net eq "NULL"} {
    stop "the top has no net $net_name"
  }
  set vias {}
  foreach wire [$top_net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $pin_layer} {
        lappend vias [list {*}[$box getViaXY] [expr {min([$box getDX], [$box getDY])}]]
      }
    }
  }
  foreach inst $positions {
    set points {}
    foreach via $vias {
      lassign $via x y size
      if {![inside [$inst getBBox] $x $y]} {
        continue
      }
      lassign [to_local $inst $x $y] local_x local_y
      set hit 0
      foreach pin [dict get $pins $net_name] {
        if {[inside $pin $local_x $local_y]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        stop [format "%s: via at (%.3f, %.3f) lands off the %s pins of %s" $net_name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net_name [$inst getName]]
      }
      lappend points [list $local_x $local_y $size]
    }
    if {[llength $points] == 0} {
      stop "$net_name: no via of the top lands on [$inst getName]"
    }
    dict set landings [$inst getName] $net_name $points
  }
}
set names {}
foreach inst $positions {
  dict set names [$inst getName] [$inst getOrient]
}
odb::dbDatabase_destroy $top_db

# STANDARD-CELL POWER
# Every position takes the heaviest of the partitions' workload activities, so the positions differ only in
# their landing points.
proc cell_power {instance} {
  read_vcd -scope $::env(IR_SCOPE)/$instance [need_file $::env(IR_VCD)]
  source [need_file $::env(IR_ACTIVITY_DIR)/$instance.tcl]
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
  if {[dict get $groups Macro] != 0} {
    stop "STA reports macro power, which PSM would count twice"
  }
  if {[dict get $groups Total] <= 0} {
    stop "no standard-cell power for $instance"
  }
  return [dict get $groups Total]
}

set heaviest ""
foreach name [lsort [dict keys $names]] {
  set power [cell_power $name]
  puts [format "standard cells with the activity of %s: %.3f mW" $name [expr {$power * 1e3}]]
  if {$heaviest eq "" || $power > $cell_power} {
    set heaviest $name
    set cell_power $power
  }
}
if {$heaviest ne $name} {
  cell_power $heaviest
}

# SRAM LOAD
set macros 0
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    set macro_power [expr {$macro_power + [dict get $macro_power_mw $master] * 1e-3}]
    incr macros
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    stop "[$inst getName]: no power is given for $master"
  }
}
if {$macros == 0} {
  stop "no macro of [dict keys $macro_power_mw] in $partition"
}
set load_power [expr {$cell_power + $macro_power}]
puts [format "load: %.3f mW of standard cells (%s), %.3f mW in %d macros" \
        [expr {$cell_power * 1e3}] $heaviest [expr {$macro_power * 1e3}] $macros]

# LAYER RESISTANCE
source [need_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]

# ANALYSIS
# The report gives three digits, so the figures come from the sink voltages and are checked against it.
# With ideal sources the worst node of the grid is a sink.
proc analyse {position net_name voltage} {
  global supply out_dir load_power landings dbu failures
  set sources $out_dir/${position}_$net_name.vsrc
  set voltages $out_dir/${position}_$net_name.voltage.csv
  set lines {}
  foreach point [dict get $landings $position $net_name] {
    lassign $point x y size
    lappend lines [format "%.4f,%.4f,%.4f,%.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                     [expr {double($size) / $dbu}] $voltage]
  }
  set handle [open $sources w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  file delete -force $voltages

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::redirectStringBegin
  set status [catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$status} {
    lappend failures "$position $net_name: analyze_power_grid stopped: $message"
    return {}
  }
  if {[regexp {PSM-00(38|39)} $text]} {
    lappend failures "$position $net_name: the grid has unconnected shapes or instances"
    return {}
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> reported]
      || ![string is double -strict $power] || ![string is double -strict $reported]} {
    lappend failures "$position $net_name: unparsed PSM report"
    return {}
  }
  if {abs($power - $load_power) > 0.01 * $load_power} {
    lappend failures [format "%s %s: PSM sees %.3f mW of load, %.3f mW expected" $position $net_name \
                        [expr {$power * 1e3}] [expr {$load_power * 1e3}]]
    return {}
  }

  if {![file readable $voltages]} {
    lappend failures "$position $net_name: no voltage file from PSM"
    return {}
  }
  set handle [open $voltages]
  gets $handle
  set worst -1
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $handle
      lappend failures "$position $net_name: unparsed voltage line: $line"
      return {}
    }
    lassign $fields inst term layer x y node_voltage
    set drop [expr {abs($voltage - $node_voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.2f, %.2f)" $inst $x $y]
    }
  }
  close $handle
  if {$worst < 0} {
    lappend failures "$position $net_name: PSM wrote no sink voltage"
    return {}
  }
  if {abs($worst - $reported) > 0.006 * $reported + 1e-6} {
    lappend failures [format "%s %s: worst sink drop %.3f mV disagrees with the reported %.3f mV" $position $net_name \
                        [expr {$worst * 1e3}] [expr {$reported * 1e3}]]
    return {}
  }
  return [list $worst $where]
}

set results {}
foreach position [lsort [dict keys $names]] {
  foreach {net_name voltage} $nets {
    set result [analyse $position $net_name $voltage]
    if {$result ne ""} {
      dict set results $position $net_name $result
    }
  }
}

# RESULT
puts [format "%-9s %-6s %8s %10s %8s %10s" position orient "VDD pts" "VDD (mV)" "VSS pts" "VSS (mV)"]
foreach position [lsort [dict keys $names]] {
  set row [format "%-9s %-6s" $position [dict get $names $position]]
  foreach {net_name voltage} $nets {
    set drop "-"
    if {[dict exists $results $position $net_name]} {
      set drop [format "%.3f" [expr {1e3 * [lindex [dict get $results $position $net_name] 0]}]]
    }
    append row [format " %8d %10s" [llength [dict get $landings $position $net_name]] $drop]
  }
  puts $row
}
puts ""
puts [format "%-4s %-9s %16s %8s %7s  %s" net position "worst drop (mV)" drop limit "worst sink"]
foreach {net_name voltage} $nets {
  set worst -1
  foreach position [dict keys $names] {
    if {[dict exists $results $position $net_name]} {
      lassign [dict get $results $position $net_name] drop where
      if {$drop > $worst} {
        set worst $drop
        set worst_position $position
        set worst_where $where
      }
    }
  }
  if {$worst < 0} {
    continue
  }
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "%-4s %-9s %16.3f %7.3f%% %6.2f%%  %s" $net_name $worst_position [expr {$worst * 1e3}] $drop_pct \
          $limit_pct $worst_where]
  if {$drop_pct > $limit_pct} {
    lappend failures [format "%s: static drop over %.1f%% of the supply" $net_name $limit_pct]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0 || [dict size $results] != [dict size $names]} {
  puts "PARTITION IR FAIL"
  exit 1
}
puts "PARTITION IR PASS"
exit 0
