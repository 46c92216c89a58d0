source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl

load_stage 5_place $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_wire_rc -clock -layer $clock_estimate_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin, so the block
# drives and loads its neighbours alike whatever logic stands behind a port.
puts "port buffers: [buffer_ports_at_pins $port_buffer]"

# SRAM CLOCK PINS
# Left on the clock net, the banks would get a macro tree of their own and be
# clocked well ahead of the registers. Each clock pin is moved to a buffer of
# its own beside the pin, which the tree builder then balances as one more
# register sink, so a bank is clocked with the registers around it.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set clock_net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
  $buffer setPlacementStatus PLACED
}

# CLOCK TREES
# The buffers above carry the bank names, so they join their lane's fence.
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement_buffers.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[run_hook clock_tree_options]
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement_tree.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
read_constraints_after_tree

# GATED BRANCHES
foreach gate [balance_clock_gates clk_core SS $gate_balance_threshold $gate_delay_buffer] {
  puts "clock gate delayed: $gate ps"
}

# BANK CLOCK LEAD
# A bank asks for 50 ps of hold at every input, and its inputs are launched by
# registers clocked with it. Each bank is therefore clocked ahead of the
# earliest register that launches into it, which the write and address paths
# can afford, and the read cycle gains the same time.
estimate_parasitics -placement
foreach line [lead_bank_clocks clk_core $bank_write_lead $bank_read_lead_limit \
    $macro_master $macro_clock_pin $gate_delay_buffer] {
  puts "bank clock: $line"
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
connect_supplies
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
check_placement -verbose
set slvt_share [report_vt_mix $build_dir/reports/6_clock_vt.rpt]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over %.0f%%" $slvt_share $slvt_limit]
}

save_stage 6_clock

# REPORTS
estimate_parasitics -placement
file delete $build_dir/reports/6_clock_latency.rpt
foreach scene $timing_corners {
  report_clock_latency -scenes $scene >> $build_dir/reports/6_clock_latency.rpt
}
report_clock_skew > $build_dir/reports/6_clock_skew.rpt
report_clock_skew -hold >> $build_dir/reports/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/6_clock_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reports/6_clock_timing.rpt
report_wns > $build_dir/reports/6_clock_wns.rpt
report_tns >> $build_dir/reports/6_clock_wns.rpt
report_wns -min >> $build_dir/reports/6_clock_wns.rpt
report_tns -min >> $build_dir/reports/6_clock_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_clock_limits.rpt
report_design_area
