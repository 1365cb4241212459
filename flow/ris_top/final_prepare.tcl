# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARTITION BLOCKAGES
# The M6 blockages over the partitions only steer the router. The layout has no such shape, and the
# partitions' own M6 supply wiring lies inside them, so they are removed before the final database.
set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ris_bank" } {
    continue
  }
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if { [$shape getTechLayer] == $m6 && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
         && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
if { $removed != 8 } {
  utl::error FLW 973 "$removed M6 partition blockages found, 8 expected"
}
puts "Removed the M6 blockages over the 8 partitions"
