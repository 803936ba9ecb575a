read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[$db findMaster sg13g2_inv_1] getSite] getWidth]
set row_height [[[$db findMaster sg13g2_inv_1] getSite] getHeight]

# CELL AREA
# Each flop counts at its scan twin's size, and the ABC buffers, which the floorplan removes,
# not at all.
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match sg13g2_buf_* $name] } {
    incr buffers
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { $twin ne "NULL" && $twin ne $master } {
    set area [expr { double([$twin getWidth]) * [$twin getHeight] }]
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
}
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set cell_um2 [expr { $cell_area / $dbu2 }]
set macro_um2 [expr { $macro_area / $dbu2 }]

# OUTLINE
# Cells and macros at the starting utilization, taller than wide by FSE_ASPECT
set core_um2 [expr { ($cell_um2 + $macro_um2) * 100.0 / $::env(FSE_UTILIZATION) }]
set height [expr { sqrt($core_um2 * $::env(FSE_ASPECT)) }]
set site_um [ord::dbu_to_microns $site_width]
set row_um [ord::dbu_to_microns $row_height]
set width [expr { ceil($core_um2 / $height / $site_um) * $site_um }]
set height [expr { ceil($height / $row_um) * $row_um }]

puts [format "Derived core %.2f x %.2f um = %.3f mm2 at %s%%, aspect %.3f" \
  $width $height [expr { $width * $height / 1e6 }] $::env(FSE_UTILIZATION) [expr { $height / $width }]]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze. A later RTL change keeps it, and the derivation above is
# printed for comparison only.
if { [info exists ::env(FSE_FROZEN_CORE)] && $::env(FSE_FROZEN_CORE) ne "" } {
  lassign $::env(FSE_FROZEN_CORE) width height
}

# The core starts a whole number of sites and rows from the die origin, so cell pins sit on
# the tracks, and the margin leaves room for the pins.
set margin_x [expr { 21 * $site_um }]
set margin_y [expr { 3 * $row_um }]
set die_x [expr { $width + 2 * $margin_x }]
set die_y [expr { $height + 2 * $margin_y }]

puts [format "Cells %d (and %d ABC buffers), cell area %.0f um2 with scan flops, macros %.0f um2" \
  $cells $buffers $cell_um2 $macro_um2]
puts [format "Core %.2f x %.2f um = %.3f mm2 at %s%%, aspect %.3f" \
  $width $height [expr { $width * $height / 1e6 }] $::env(FSE_UTILIZATION) [expr { $height / $width }]]
set out [open $::env(FSE_OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_x $die_y]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
close $out
