# PARTITION PIN EDGE
# The partitions' M5 pins lie on their edge facing the spine, and the detailed router reaches some of them
# through a via to M6. The M6 blockage over each partition therefore stops short of that edge by a band
# that the partition's own M6 wiring keeps clear of (its nearest M6 wire is 1.09 um from the edge).
# The top's M7 pins on the north and south die edges are reached through M6 as well, over the partitions'
# outer edge, so the blockage stops short of the die edge too (partition M6 keeps 1.68 um clear there).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round($::env(TOP_PIN_EDGE_BAND) * $dbu) }]
set die_band [expr { round($::env(TOP_DIE_EDGE_BAND) * $dbu) }]
set die [$block getDieArea]
set m6 [[$block getTech] findLayer M6]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ris_bank" } {
    continue
  }
  set box [$inst getBBox]
  set pin_bottom 1e12
  set pin_top -1e12
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_bottom [expr { min($pin_bottom, [$pin yMin]) }]
    set pin_top [expr { max($pin_top, [$pin yMax]) }]
  }
  set bottom [$box yMin]
  set top [$box yMax]
  if { $pin_top - $bottom < $band } {
    set bottom [expr { $bottom + $band }]
  } elseif { $top - $pin_bottom < $band } {
    set top [expr { $top - $band }]
  } else {
    utl::error FLW 971 "[$inst getName] has pins away from its top and bottom edges"
  }
  if { [$box yMin] == [$die yMin] } {
    set bottom [expr { $bottom + $die_band }]
  }
  if { [$box yMax] == [$die yMax] } {
    set top [expr { $top - $die_band }]
  }

  set replaced 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if { [$shape getTechLayer] == $m6 && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
         && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr replaced
    }
  }
  if { $replaced != 1 } {
    utl::error FLW 972 "[$inst getName] has $replaced M6 blockages of its own outline"
  }
  odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top
  puts [format "M6 blockage over %s spans %.3f to %.3f um" [$inst getName] [expr { double($bottom) / $dbu }] \
    [expr { double($top) / $dbu }]]
}
