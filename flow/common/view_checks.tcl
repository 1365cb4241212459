# CHECK ARCS OF THE TIMING VIEW
# write_timing_model gives each input a scalar setup and hold constraint without the derates, and sign-off
# derates the view's delay arcs but not its check arcs. Each check arc of an input becomes a table over the
# constrained pin's transition, with the SDC's derates in it.

set ::view_check_slews { 5 10 20 40 80 160 320 640 }
set ::view_check_properties { slack_max_rise slack_max_fall slack_min_rise slack_min_fall }

proc view_check_slacks { ports } {
  set slacks {}
  foreach port $ports {
    set values {}
    foreach property $::view_check_properties {
      set value [get_property $port $property]
      if { ![string is double -strict $value] || abs($value) > 1e20 } {
        set value none
      }
      lappend values $value
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# The clock of each input's check arcs, from the related_pin of its timing groups.
proc view_check_clocks { lines keep_scalar } {
  set clocks {}
  set kept {}
  set pin ""
  set related ""
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
      set related ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_\w+\s*;} $line] } {
      if { $pin in $keep_scalar } {
        dict set kept $pin 1
        continue
      }
      if { $related == "" } {
        utl::error FLW 972 "a check arc of $pin names no related pin ahead of its timing type"
      }
      if { [dict exists $clocks $pin] && [dict get $clocks $pin] != $related } {
        utl::error FLW 973 "$pin has check arcs to [dict get $clocks $pin] and to $related"
      }
      dict set clocks $pin $related
    }
  }
  foreach pin $keep_scalar {
    if { ![dict exists $kept $pin] } {
      utl::error FLW 974 "$pin is to keep its scalar check arcs, but the view has none on it"
    }
  }
  return $clocks
}

# Inputs in keep_scalar keep write_timing_model's scalars. The SDC bounds them by set_max_delay from the
# port (asynchronous resets), not by an input delay against a clock.
proc tabulate_view_checks { lib_file report_file { keep_scalar {} } } {
  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set pin_clocks [view_check_clocks $lines $keep_scalar]
  set ports [all_inputs -no_clocks]
  foreach port $ports {
    set name [get_full_name $port]
    if { [dict exists $pin_clocks $name] } {
      set_input_delay 0 -clock [get_clocks [dict get $pin_clocks $name]] $port
    }
  }
  set derated {}
  foreach slew $::view_check_slews {
    set_input_transition $slew $ports
    dict set derated $slew [view_check_slacks $ports]
  }
  # write_timing_model's own conditions, no derates and no transition
  unset_timing_derate
  set_input_transition 0 $ports
  set plain [view_check_slacks $ports]

  set out {}
  set pin ""
  set kind ""
  set edge ""
  set tables {}
  set offsets {}
  set template_done 0
  foreach line $lines {
    if { !$template_done && [regexp {^\s*lu_table_template\(} $line] } {
      lappend out "  lu_table_template(ris_check_slew) \{"
      lappend out "    variable_1 : constrained_pin_transition;"
      lappend out "    index_1(\"[join [lmap slew $::view_check_slews { format %.5f $slew }] {, }]\");"
      lappend out "  \}"
      set template_done 1
    }
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
      set kind ""
    } elseif { $pin in $keep_scalar } {
      # kept as write_timing_model gave it
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
      switch -- $type {
        setup_rising - recovery_rising { set kind setup }
        hold_rising - removal_rising { set kind hold }
        setup_falling - hold_falling - recovery_falling - removal_falling {
          utl::error FLW 965 "check arc $type on $pin: the view's clock has only rising-edge registers"
        }
        default { set kind "" }
      }
    } elseif { $kind != "" && [regexp {^(\s*)(rise|fall)_constraint\((\w+)\)(.*)$} $line -> indent edge table rest] } {
      if { $table != "scalar" } {
        utl::error FLW 966 "$kind constraint of $pin has a table ($table), where a scalar was expected"
      }
      set line "${indent}${edge}_constraint(ris_check_slew)$rest"
    } elseif { $kind != "" && $edge != "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value] } {
      if { ![dict exists $plain $pin] } {
        utl::error FLW 967 "the view has a $kind arc on $pin, which is no data input of the design"
      }
      set index [lsearch $::view_check_properties [expr { $kind == "setup" ? "slack_max_$edge" : "slack_min_$edge" }]]
      set reference [lindex [dict get $plain $pin] $index]
      if { $reference == "none" } {
        utl::error FLW 968 "the view has a $kind arc on $pin ($edge), through which no path was timed"
      }
      dict lappend offsets [list $kind [dict get $pin_clocks $pin]] [expr { $value + $reference }]
      set row {}
      foreach slew $::view_check_slews {
        set slack [lindex [dict get $derated $slew $pin] $index]
        if { $slack == "none" } {
          utl::error FLW 968 "no path through $pin ($edge) at a transition of $slew ps"
        }
        lappend row [expr { $value + $reference - $slack }]
      }
      lappend tables [list $pin $kind $edge [lindex $row 0] [lindex $row 2] [lindex $row 4] [lindex $row end-1]]
      lappend out "${indent}index_1(\"[join [lmap slew $::view_check_slews { format %.5f $slew }] {, }]\");"
      set line "${indent}values(\"[join [lmap entry $row { format %.5f $entry }] {, }]\");"
      set edge ""
    }
    lappend out $line
  }
  if { !$template_done || ![llength $tables] } {
    utl::error FLW 969 "no template or no check arc found in $lib_file"
  }
  dict for {key values} $offsets {
    set values [lsort -real $values]
    if { [lindex $values end] - [lindex $values 0] > 0.5 } {
      utl::error FLW 970 [format "the %s scalars against %s are not those of the session: scalar plus slack spans %.2f to %.2f ps" \
        {*}$key [lindex $values 0] [lindex $values end]]
    }
  }
  set tmp $lib_file.tmp
  set fh [open $tmp w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  file rename -force $tmp $lib_file

  # Report: per check kind, the largest constraint at 5, 20, 80 and 320 ps, then every arc.
  set fh [open $report_file w]
  puts $fh "# Check arcs of [file tail $lib_file] over the constrained pin's transition (ps), derates included"
  puts $fh "# pin, check, data edge, constraint at 5, 20, 80 and 320 ps"
  if { [llength $keep_scalar] } {
    puts $fh "# scalar check arcs kept as written by write_timing_model: [join $keep_scalar { }]"
  }
  foreach kind { setup hold } {
    set of_kind [lsearch -all -inline -index 1 $tables $kind]
    set summary [format "SUMMARY %s arcs %d largest" $kind [llength $of_kind]]
    foreach column { 3 4 5 6 } {
      append summary [format " %.2f" [lindex [lsort -real -decreasing -index $column $of_kind] 0 $column]]
    }
    puts $fh $summary
  }
  foreach item [lsort -real -decreasing -index 6 $tables] {
    puts $fh [format "%-24s %-5s %-4s %9.2f %9.2f %9.2f %9.2f" {*}$item]
  }
  close $fh
  puts "Tabulated [llength $tables] check arcs of [file tail $lib_file] over the input transition; see [file tail $report_file]"
}
