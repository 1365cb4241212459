set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_CHAIN_LENGTH)

# SCAN PORTS
# Ports below SCAN_FIRST_PORT belong to chains inside the partitions, which the top only passes through.
set first_port [expr { [info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0 }]
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $first_port } {
    lappend scan_inputs [list $index $bterm]
  } elseif { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && $index >= $first_port } {
    lappend scan_outputs [list $index $bterm]
  }
}
set scan_inputs [lmap pair [lsort -integer -index 0 $scan_inputs] { lindex $pair 1 }]
set scan_outputs [lmap pair [lsort -integer -index 0 $scan_outputs] { lindex $pair 1 }]
set chain_count [llength $scan_inputs]
if { $chain_count == 0 || $chain_count != [llength $scan_outputs] } {
  utl::error FLW 941 "$chain_count scan_in ports against [llength $scan_outputs] scan_out ports"
}

# CLOCK ROOTS
# A flop's domain is the port that its clock pin traces back to, through gates and buffers.
# An odd number of inversions on the way makes it a falling-edge domain of its own.
proc clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      set root [[lindex [$net getBTerms] 0] getName]
      return [expr { $inverted ? "$root falling" : $root }]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven [$net getName]"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if { [string match ICG* $name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
      if { [string match *INV* $name] } {
        set inverted [expr { !$inverted }]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "logic [[$driver getInst] getName]"
    }
    if { $net == "NULL" } {
      return "open clock input"
    }
  }
  return "no root within 64 levels"
}

# SCAN FLOPS
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend domains $root [list $inst \
    [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] \
    [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}
dict for {root members} $domains {
  puts [format "Scan domain %-20s %6d flops" $root [llength $members]]
}

# CHAINS BY DOMAIN
# SCAN_DOMAINS names each clock root with its number of chains, in port order. Every chain keeps to one domain.
set domain_chains [expr { [info exists ::env(SCAN_DOMAINS)] ? $::env(SCAN_DOMAINS) : [list core_clk $chain_count] }]
set listed 0
foreach {root count} $domain_chains {
  incr listed $count
}
if { $listed != $chain_count } {
  utl::error FLW 946 "SCAN_DOMAINS gives $listed chains for $chain_count port pairs"
}
foreach root [dict keys $domains] {
  if { ![dict exists $domain_chains $root] } {
    utl::error FLW 942 "scan flops on [dict keys $domains], but only [dict keys $domain_chains] have chains"
  }
}
foreach {root count} $domain_chains {
  if { ![dict exists $domains $root] } {
    utl::error FLW 942 "SCAN_DOMAINS names $root, which clocks no scan flop"
  }
  set members [dict get $domains $root]
  set longest [expr { ([llength $members] + $count - 1) / $count }]
  if { $longest > $max_length } {
    utl::error FLW 943 "[llength $members] flops of $root in $count chains need $longest a chain, over $max_length"
  }
}

proc first_stage { inst } {
  return [expr { [string match $::env(SCAN_SYNC_MODULES) [[$inst getModule] getName]] \
    && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] }]
}

# CHAIN ORDER
# Each chain takes a vertical strip of its domain's flops, west to east in port order. It runs south along
# the strip's west half and back north along its east half, so both ends lie near the north edge of the strip.
set chains {}
set chain 0
set flop_count 0
set longest 0
foreach {root count} $domain_chains {
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set domain_count [llength $flops]
  incr flop_count $domain_count
  set start 0
  for { set part 0 } { $part < $count } { incr part } {
    set length [expr { $domain_count / $count + ($part < $domain_count % $count ? 1 : 0) }]
    set longest [expr { max($longest, $length) }]
    set strip [lrange $flops $start [expr { $start + $length - 1 }]]
    incr start $length
    set half [expr { $length / 2 }]
    set south [lsort -real -decreasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set north [lsort -real -increasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $south $north] { lindex $entry 0 }]

    # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
    set last [lindex $order end]
    if { [first_stage $last] } {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
      puts "Chain $chain: synchronizer stage [$last getName] moved off the chain's end"
      if { [first_stage [lindex $order end]] } {
        utl::error FLW 945 "chain $chain ends on synchronizer stage [[lindex $order end] getName] either way"
      }
    }
    lappend chains $order
    incr chain
  }
}

# STITCHING
# SDFH has QN only, so each flop inverts the shifted bit. The links stay plain and the report gives each chain's parity.
proc port_side_net { bterm } {
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if { [llength $sinks] == 1 } {
    set buffer [[lindex $sinks 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

lassign $::env(SCAN_OUT_BUFFER) buffer_cell buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

set report_file $::env(REPORTS_DIR)/scan_chains.rpt
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set report_file $::env(SCAN_CHAIN_REPORT)
}
set report [open $report_file w]
puts $report [format "%-6s %7s %11s  %-50s %s" chain length inversions first_flop last_flop]
set chain 0
foreach order $chains scan_in $scan_inputs scan_out $scan_outputs {
  set previous [port_side_net $scan_in]
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    if { [$shift_in getNet] != "NULL" } {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out leaves the tie cell that the RTL's constant gave it and takes the last flop.
  set load_pin $scan_out
  set net [$scan_out getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set load_pin [[$driver getInst] findITerm A]
    set net [$load_pin getNet]
  }
  if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 944 "[$scan_out getName] is not tied low through buffers"
  }
  if { $load_pin == $scan_out } {
    # Port buffering has already run, so a port that the tie drove directly gets its own buffer here.
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_output] connect $net
    [$buffer findITerm $buffer_input] connect $previous
    set pin_box [$scan_out getBBox]
    set die [$block getDieArea]
    if { [$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax] } {
      # A pin on a side edge: the buffer sits in the row of the pin, next to that edge.
      set x [expr { [$pin_box xMin] <= [$die xMin] ? [$core xMin] : [$core xMax] - 4 * $site_width }]
      set y [expr { [$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height }]
    } else {
      set x [expr { [$core xMin] + (([$pin_box xMin] - [$core xMin]) / $site_width) * $site_width }]
      set y [expr { [$core yMax] - 2 * $row_height }]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $load_pin disconnect
    $load_pin connect $previous
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }

  set length [llength $order]
  puts $report [format "%-6d %7d %11d  %-50s %s" $chain $length $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
puts "Stitched $flop_count scan flops into $chain_count chains of at most $longest"
