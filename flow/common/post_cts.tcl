set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest net of the root tree that feeds clock gates. That alone clocks the SRAM
# ahead of the gated flops by about a gate and its subtree, which would spread the clock over more than the skew
# limit, so each SRAM's branch is balanced further down, once the constraints are read again.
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

# SRAM CLOCK BALANCE
# Each SRAM's branch takes clock buffers, one a pass, until its late arrival reaches the median of the registers'
# late arrivals (the slow corner's, since both corners are loaded). The SRAM read paths keep several hundred ps of
# setup slack, and the repair below takes up the hold that the later capture costs at the SRAM inputs.
proc sram_clock_arrival { entry } {
  lassign $entry inst_name pin_name
  set wanted [string map {\\ ""} $inst_name/$pin_name]
  foreach pin [all_registers -clock_pins] {
    if { [get_full_name $pin] eq $wanted } {
      return [get_property $pin arrival_max_rise]
    }
  }
  utl::error FLW 953 "no clock pin $wanted"
}
if { [llength $::sram_clock_pins] > 0 } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { ![string match $::env(CTS_HANG_MASTERS) [[[$pin instance] cell] name]] } {
      set arrival [get_property $pin arrival_max_rise]
      if { [string is double -strict $arrival] } {
        lappend arrivals $arrival
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 952 "no register clock arrival to balance the SRAMs to"
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set stage 17.0
  set padded 0
  for { set pass 0 } { $pass < 16 } { incr pass } {
    set added {}
    foreach entry $::sram_clock_pins {
      set arrival [sram_clock_arrival $entry]
      if { $arrival >= $target - $stage / 2 } {
        continue
      }
      lassign $entry inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set feed [$iterm getNet]
      regsub -all {[^A-Za-z0-9_]+} $inst_name _ name
      append name _$padded
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
      set out [odb::dbNet_create $block clknet_sram_$name]
      $out setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      $iterm connect $out
      set box [$iterm getBBox]
      $buffer setLocation [expr { [$box xMin] - (3 + $pass) * $dbu }] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend added $entry $arrival
      incr padded
    }
    if { [llength $added] == 0 } {
      break
    }
    estimate_parasitics -placement
    set rise 0.0
    foreach { entry before } $added {
      set rise [expr { $rise + [sram_clock_arrival $entry] - $before }]
    }
    set stage [expr { max(5.0, 2.0 * $rise / [llength $added]) }]
  }
  puts [format "SRAM clock balance: register median %.1f ps, %d buffers added" $target $padded]
  foreach entry $::sram_clock_pins {
    puts [format "  %s/%s late arrival %.1f ps" {*}[lrange $entry 0 1] \
      [sram_clock_arrival $entry]]
  }
}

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
