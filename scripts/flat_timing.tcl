set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set skew_limit 100.0

proc fail {text} {
  puts "FAIL $::mode $::corner: $text"
  incr ::failures
}

proc stop {text} {
  puts "FAIL $::mode $::corner: $text"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing file '$path'"
  }
  return $path
}

set failures 0
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [need_file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]]
  }
  read_liberty [need_file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]]
}
# The SRAM has only a typical view, which serves every corner with the SDC's 10% derate.
read_liberty [need_file $lib_dir/fakeram_256x128.lib]

# NETLISTS
read_verilog [need_file $::env(FLAT_BANK_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
# Unknown modules become black boxes here, so that the check below can name every one of them.
if {[catch {link_design ris_top} message]} {
  stop "link: $message"
}

set banks 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "ris_bank"} {
    incr banks
    if {[$inst is_leaf] || ![llength [get_cells -quiet [get_full_name $inst]/*]]} {
      stop "link: [get_full_name $inst] holds no cells of the partition netlist"
    }
  }
}
if {$banks != 8} {
  stop "link: $banks instances of ris_bank, expected 8"
}

set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    if {[incr unlinked] <= 5} {
      puts "unlinked instance [get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
}
if {$unlinked} {
  stop "link: $unlinked leaf instances without a Liberty cell"
}

# PARASITICS
# Without SPEF only pin loads are timed, and the row says so.
set parasitics "none"
if {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_BANK_SPEF) ne ""} {
  read_spef [need_file $::env(FLAT_TOP_SPEF)]
  for {set bank 0} {$bank < 8} {incr bank} {
    read_spef -path u_bank$bank [need_file $::env(FLAT_BANK_SPEF)]
  }
  set parasitics "spef"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC_DIR)/ris_top_$mode.sdc]

# CLOCK GATES HELD OPEN
# OpenSTA passes no rising edge through an ICG cell whose ENA or SE pin is held at 1 by case analysis, as
# scan_en holds every gate's SE in shift mode, and the registers behind it would read no clock. Such a gate
# passes its clock unchanged; its held pins are made don't-care here, so that the clock reaches them.
set held_open {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || ![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin eq ""} {
      stop "clock gate [get_full_name $inst] has no pin $name"
    }
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}
puts "clock gate pins held at 1 and made don't-care: [llength $held_open]"

if {$parasitics eq "spef"} {
  # Unused input ports drive no net and carry no parasitics, so only loaded drivers count.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    stop "unparsed parasitic annotation report: $annotation"
  }
  set unannotated 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
      puts "no parasitics on the net of $name"
    }
  }
  if {$unannotated} {
    fail "parasitics: $unannotated loaded drivers without parasitics"
  }
}

# SLACK
proc level_of {pin} {
  if {$pin eq "NULL"} {
    return port
  }
  if {[regexp {^u_bank\d+/} [get_full_name $pin]]} {
    return partition
  }
  return top
}

set results {}
foreach {side check} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set violating [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set where "-"
  if {$path ne ""} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set where "[level_of $start]-[level_of $end]"
    puts [format "worst %s path: %s to %s, %s ps" $check [get_full_name $start] [get_full_name $end] [get_property $path slack]]
  }
  if {$slack < 0} {
    fail [format "%s slack %.1f ps at %d endpoints" $check $slack $violating]
  }
  lappend results [format %.1f $slack] $violating $where
}

# CLOCK SKEW
# Skew is the spread of the late rising arrivals at every clock pin of one clock, the partitions' registers
# and SRAMs included. The early-to-late spread is printed beside it, because it counts the OCV derate twice.
foreach clock {core_clk apb_clk} {
  set pins [all_registers -clock_pins -clock $clock]
  if {![llength $pins]} {
    stop "no clock pins on $clock"
  }
  set sinks 0
  set unclocked 0
  set latest -1e30
  set earliest 1e30
  set earliest_early 1e30
  set srams 0
  set sram_latest -1e30
  set sram_earliest 1e30
  foreach pin $pins {
    set is_sram [expr {[[[$pin instance] cell] name] eq "fakeram_256x128"}]
    incr sinks
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || [string match -nocase *inf* $late] || [string match -nocase *inf* $early]} {
      if {[incr unclocked] <= 3} {
        puts "no rising $clock arrival at [get_full_name $pin]"
      }
      continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
    set earliest_early [expr {min($earliest_early, $early)}]
    if {$is_sram} {
      incr srams
      set sram_latest [expr {max($sram_latest, $late)}]
      set sram_earliest [expr {min($sram_earliest, $late)}]
    }
  }
  if {$unclocked} {
    fail "$clock: $unclocked of $sinks clock pins get no rising clock"
  }
  if {$unclocked == $sinks} {
    lappend results - -
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d clock pins, late arrival %.1f to %.1f ps, early from %.1f ps" \
          $clock $sinks $earliest $latest $earliest_early]
  if {$srams} {
    puts [format "%s: %d of them SRAM clock pins, late arrival %.1f to %.1f ps" $clock $srams $sram_earliest $sram_latest]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
  lappend results [format %.1f $skew] [format %.1f [expr {$latest - $earliest_early}]]
}

# ROW
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "ROW $mode $corner $parasitics [join $results { }] $verdict"
puts "FLAT TIMING $verdict"
exit [expr {$failures ? 1 : 0}]
