source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl
source $flow_dir/eco2/eco2_lib.tcl

load_stage p1_patch $timing_corners
file mkdir $build_dir/reports

# INCREMENTAL DETAILED ROUTE
# Only the rewired nets lack wires. They are held to M2 to M5 (M1 for pin access), so that the
# masks from V5 up stay those of release 1.1: their guides alone did not
# keep them there. The router keeps the design's top layer, since with M5
# as its top it would route again every net that has wire above M5.
set unrouted [unrouted_nets]
puts "nets to route: [llength $unrouted]"
hold_net_layers [get_nets $unrouted] $eco2_layers
detailed_route -output_drc $build_dir/reports/p2_route_drc.rpt -top_routing_layer $top_signal_layer
set markers [count_route_markers $build_dir/reports/p2_route_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/p2_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/p2_route_failed.odb
  error "$markers routing violations and $antennas antenna violations left, in $build_dir/reports"
}
set left [unrouted_nets]
if {[llength $left] > 0} {
  error "[llength $left] nets are still without wires: [lrange $left 0 9]"
}
set limit [string range $eco2_top_layer 1 end]
foreach name $unrouted {
  set top [net_top_metal [[ord::get_db_block] findNet $name]]
  if {$top > $limit} {
    write_db $build_dir/p2_route_failed.odb
    error "net $name was routed up to M$top, above $eco2_top_layer"
  }
}
save_stage p2_route
