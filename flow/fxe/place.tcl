source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

load_stage 4_slice
set block [ord::get_db_block]
file mkdir $build_dir/reports

# LANE GROUPS
puts "lane groups: [assign_lane_groups]"

# GLOBAL PLACEMENT
# The placer's repair would buffer the scan enable by fanout alone, so the net
# is held until its own tree is built below.
set scan_enable [port_net $scan_enable_port]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location once the registers have their first places,
# one clock domain to a chain.
stitch_scan_chains $build_dir/scan_chains.tsv

# SCAN ENABLE TREE
$scan_enable setDoNotTouch 0
set buffers [build_buffer_tree [port_net $scan_enable_port] $scan_enable_buffer $scan_enable_cluster scan_en_tree]
puts "scan enable tree: $buffers buffers"

# REPAIR AND LEGALIZATION
# Buffers that the tree and the repair add join the lane of the logic they feed,
# or the legalizer would push them out of the fences.
connect_supplies
estimate_parasitics -placement
repair_design
connect_supplies
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/5_displacement.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
check_placement -verbose

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/5_unconstrained.rpt
set unconstrained [count_unconstrained $build_dir/reports/5_unconstrained.rpt]
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, listed in $build_dir/reports/5_unconstrained.rpt"
}

save_stage 5_place

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/5_place_timing.rpt
report_wns > $build_dir/reports/5_place_wns.rpt
report_tns >> $build_dir/reports/5_place_wns.rpt
report_design_area
adjust_channel_layers [lane_geometry]
global_route -guide_file $build_dir/5_place.guide -allow_congestion \
  -congestion_report_file $build_dir/reports/5_congestion.rpt
report_placement $build_dir/reports/5_place.rpt $build_dir/5_place.guide
