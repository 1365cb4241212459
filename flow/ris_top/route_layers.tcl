# ROWS BESIDE THE SPINE
# Only M7 crosses the partition rows. The router would otherwise count the unobstructed partition
# margins and the channels as M2 to M6 capacity, and funnel the requester bus through the channels.
# The bands stop short of the partitions' pin edge, so that their pins keep their access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clear 1.0
set south_band_top [expr { double([[[$block findInst u_bank4] getBBox] yMax]) / $dbu - $clear }]
set north_band_bottom [expr { double([[[$block findInst u_bank0] getBBox] yMin]) / $dbu + $clear }]
set west [expr { double([$die xMin]) / $dbu }]
set east [expr { double([$die xMax]) / $dbu }]
foreach band [list [list $west [expr { double([$die yMin]) / $dbu }] $east $south_band_top] \
                   [list $west $north_band_bottom $east [expr { double([$die yMax]) / $dbu }]]] {
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment 1.0
  }
}

# PARTITION M6
# The abstract carries no M6 obstruction, so the partitions' own M6 wiring is kept clear here,
# once the power grid is built.
set m6 [[$block getTech] findLayer M6]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ris_bank" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# M7 holds only the straps and the straight bus wires over the rows, with no cell pins to reach.
# With the platform's 0.25 derating, the requester and ingest buses still overflowed near the die edges.
set_global_routing_layer_adjustment M7 0
