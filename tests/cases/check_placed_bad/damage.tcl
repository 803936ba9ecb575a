read_db $::env(FSE_CHECK_DB)
set block [ord::get_db_block]

# MACRO 3 FACING AWAY FROM ITS CHANNEL
source $::env(FSE_FLOW)/column.tcl
set inst [lindex [slot_buffer_srams] 3]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

# BUS OUTPUT BIT 5 ONE TRACK ABOVE ITS INPUT
set pitch [[[ord::get_db_tech] findLayer Metal5] getPitch]
foreach bpin [[$block findBTerm {tbus_out_data[5]}] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set y0 [expr { [$box yMin] + $pitch }]
    set x1 [$box xMax]
    set y1 [expr { [$box yMax] + $pitch }]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm {tbus_out_data[5]}]]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus FIRM

# ONE RESERVED METAL5 TRACK WITHOUT ITS BLOCKAGE
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $metal5 } {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

write_db $::env(FSE_DAMAGED_DB)
