source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

load_stage 6_clock $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_wire_rc -clock -layer $clock_estimate_layer

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
read_constraints_after_tree

# GLOBAL ROUTE
adjust_channel_layers [lane_geometry]
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
connect_supplies
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/7_displacement.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
check_placement -verbose
set slvt_share [report_vt_mix $build_dir/reports/7_route_vt.rpt]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over %.0f%%" $slvt_share $slvt_limit]
}
global_route -guide_file $build_dir/7_route.guide -congestion_report_file $build_dir/reports/7_congestion.rpt
estimate_parasitics -global_routing
report_wns > $build_dir/reports/7_global_route_wns.rpt
source scripts/report_stage_slack.tcl
report_stage_slack $build_dir/reports/7_global_route_stage_slack.rpt
report_tns >> $build_dir/reports/7_global_route_wns.rpt
report_wns -min >> $build_dir/reports/7_global_route_wns.rpt
report_tns -min >> $build_dir/reports/7_global_route_wns.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -top_routing_layer $top_signal_layer
set markers [count_route_markers $build_dir/reports/7_route_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/7_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/7_route_failed.odb
  error "$markers routing violations and $antennas antenna violations left, in $build_dir/reports"
}

# The router's patches are lost in extraction, so the database is saved first.
save_stage 7_route

# REPORTS
extract_parasitics -ext_model_file $rc_rules_file
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
file delete $build_dir/reports/7_route_clock_latency.rpt
foreach scene $timing_corners {
  report_clock_latency -scenes $scene >> $build_dir/reports/7_route_clock_latency.rpt
}
report_clock_skew > $build_dir/reports/7_route_clock_skew.rpt
report_clock_skew -hold >> $build_dir/reports/7_route_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/7_route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reports/7_route_timing.rpt
report_wns > $build_dir/reports/7_route_wns.rpt
source scripts/report_stage_slack.tcl
report_stage_slack $build_dir/reports/7_route_stage_slack.rpt
report_tns >> $build_dir/reports/7_route_wns.rpt
report_wns -min >> $build_dir/reports/7_route_wns.rpt
report_tns -min >> $build_dir/reports/7_route_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_route_limits.rpt
