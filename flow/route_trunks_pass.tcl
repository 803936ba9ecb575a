read_db $::env(FSE_TRUNK_INPUT)
set block [ord::get_db_block]
set channel [open $::env(FSE_TRUNK_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set trunks [dict create]
foreach name $names {
  dict set trunks [$block findNet $name] 1
}

# OTHER NETS HELD BACK
# The detailed router skips a net without guides.
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $trunks $net] && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
puts "Trunk route: [dict size $trunks] trunk nets, guides of $cleared other nets held back"

# TRUNKS ON METAL4 AND METAL5
# With Metal4 as the lowest routing layer the router reaches each Metal1 pin by a via stack.
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(FSE_TRUNK_STEM)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/$::env(FSE_TRUNK_STEM)_maze.log \
  -droute_end_iter $::env(FSE_TRUNK_ITERATIONS) -verbose 1

set below 0
set unrouted 0
foreach net [dict keys $trunks] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    incr unrouted
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set points 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION } {
      set layer [$decoder getLayer]
      set points [expr { $op == $odb::dbWireDecoder_JUNCTION }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      incr points
      if { $points > 1 && [$layer getRoutingLevel] < 4 } {
        incr below
      }
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      set layer [expr { $layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
      set points 1
    }
  }
}
set markers [detailed_route_num_drvs]
puts "Trunk route: violations $markers, nets without wires $unrouted, segments below Metal4 $below"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(FSE_TRUNK_STEM)_antennas.log
write_db $::env(FSE_TRUNK_OUTPUT)
