source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/spares_lib.tcl

# Lane whose name an instance carries, or none.
proc inst_lane {inst} {
  dict for {lane pattern} $::lane_patterns {
    if {[regexp $pattern [$inst getName]]} {
      return $lane
    }
  }
  return none
}

load_stage 4_slice
# The scan enable is one unbuffered net until its tree is built below, and
# its thousands of paths would steer the timing-driven placement, so it is
# held at 0 here as in the earlier releases. It is timed from the tree on.
if {[info exists ::fxe_scan_en_timed] && $::fxe_scan_en_timed} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}
set block [ord::get_db_block]
set lanes [lane_geometry]
set lane_patterns {}
dict for {lane geometry} $lanes {
  dict set lane_patterns $lane "^[lane_pattern $lane]"
}
file mkdir $build_dir/reports

# SPARE TARGETS
# Each named part of the core is cut into tiles of about one pitch on a side,
# and a cluster goes to the centre of each tile.
set regions [spare_regions $lanes $spare_min_part]
set targets {}
foreach {name boxes} $regions {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / double([dbu $spare_pitch])))}]
    set tiers [expr {max(1, round(($y1 - $y0) / double([dbu $spare_pitch])))}]
    for {set tier 0} {$tier < $tiers} {incr tier} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$y0 + ($y1 - $y0) * (2 * $tier + 1) / (2 * $tiers)}]
        lappend targets [list $name $x $y]
      }
    }
  }
}

# FREE SITES
# Taps and the slice registers are the only cells placed so far.
set site_step [dbu $site_width]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free_gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} {
      continue
    }
    if {$left > $x} {
      dict lappend free_gaps $y [list $x $left [$box xMin] [$row getOrient]]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    dict lappend free_gaps $y [list $x [$box xMax] [$box xMin] [$row getOrient]]
  }
}

set fence_boxes {}
dict for {lane geometry} $lanes {
  dict set fence_boxes $lane [concat [channel_boxes $geometry] [list [dict get $geometry region]]]
}

# Stretches of a free gap where a spare of the lane (or of none) may stand.
proc allowed_spans {x0 x1 y0 y1 lane} {
  global fence_boxes
  if {$lane ne "none"} {
    set spans {}
    foreach box [dict get $fence_boxes $lane] {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y0 && $by1 >= $y1 && $bx0 < $x1 && $bx1 > $x0} {
        lappend spans [list [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]]
      }
    }
    return $spans
  }
  set spans [list [list $x0 $y0 $x1 $y1]]
  foreach boxes [dict values $fence_boxes] {
    foreach box $boxes {
      set spans [subtract_box $spans $box]
    }
  }
  return [lmap span $spans {list [lindex $span 0] [lindex $span 2]}]
}

# Puts a spare on the free site nearest the target and holds it there.
proc place_spare {inst target_x target_y lane} {
  global free_gaps site_step
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {y gaps} $free_gaps {
    set dy [expr {abs($y + $height / 2 - $target_y)}]
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      continue
    }
    foreach gap $gaps {
      lassign $gap x0 x1 origin orient
      foreach span [allowed_spans $x0 $x1 $y [expr {$y + $height}] $lane] {
        lassign $span s0 s1
        set low [snap_up $s0 $origin $site_step]
        set high [snap_down [expr {$s1 - $width}] $origin $site_step]
        if {$low > $high} {
          continue
        }
        set x [snap_down [expr {$target_x - $width / 2}] $origin $site_step]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient $gap]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost x y orient gap
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  lassign $gap x0 x1 origin
  set gaps {}
  foreach other [dict get $free_gaps $y] {
    if {$other ne $gap} {
      lappend gaps $other
      continue
    }
    if {$x > $x0} {
      lappend gaps [list $x0 $x $origin $orient]
    }
    if {$x + $width < $x1} {
      lappend gaps [list [expr {$x + $width}] $x1 $origin $orient]
    }
  }
  dict set free_gaps $y $gaps
}

# SPARE CLUSTERS
# Every input is tied low but the NAND2's, which takes the high tie, so that a
# metal change finds both constants in each cluster. The flops are ordinary
# members of the free-running clk_core tree and of the scan chains.
set clock_net [port_net clk_core]
set scan_enable [port_net $scan_enable_port]
set spares {}
set index 0
foreach target $targets {
  lassign $target name target_x target_y
  set lane [expr {[regexp {^(channel|lane)_(\d+)$} $name -> - number] ? $number : "none"}]
  set cluster [format "%s%02d" $spare_prefix $index]
  set cells {}
  foreach {kind master} $spare_cluster {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_$kind]
    place_spare $inst $target_x $target_y $lane
    dict set cells $kind $inst
    lappend spares [list $inst $kind]
  }
  set low [odb::dbNet_create $block ${cluster}_low]
  set high [odb::dbNet_create $block ${cluster}_high]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high
  dict for {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "flop"} {
        switch $pin {
          D   { $iterm connect $low }
          CLK { $iterm connect $clock_net }
          SE  { $iterm connect $scan_enable }
        }
        continue
      }
      $iterm connect [expr {$kind eq "nand2" ? $high : $low}]
    }
    # The flops stay free of dont_touch, which would stop the tree builder,
    # and so do the tie cells.
    if {$kind ni {flop tielo tiehi}} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}
connect_supplies
join_spare_fences $lanes
puts "spare field: [llength $spares] cells in $index clusters"

# SPARE LIST
set stream [open $build_dir/spare_cells.tsv w]
puts $stream "# Generated by flow/lp/place.tcl. Locations are cell origins in microns from the die origin."
puts $stream "cell\tmaster\tkind\tregion\tx\ty"
foreach spare $spares {
  lassign $spare inst kind
  lassign [inst_centre $inst] x y
  lassign [$inst getLocation] origin_x origin_y
  puts $stream [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $kind \
    [spare_region_at $regions $x $y] [microns $origin_x] [microns $origin_y]]
}
close $stream

# WRITE BROADCAST
# Timing-driven placement buffers the loader's write broadcast along the
# straight line between the north channel tops, where there are no rows, and
# the legalizer then drags those repeaters some 44 um down into the band. The
# nets that reach the fixed registers of two or more lanes are therefore held
# from the placer's repair, and each lane then gets one buffer of its own at
# its channel mouth, so that the rest of the net lies inside the band.
set broadcast {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [inst_lane [$driver getInst]] ne "none"} {
    continue
  }
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_register $inst] && [$inst isFixed]} {
      set lane [inst_lane $inst]
      if {$lane ne "none"} {
        dict lappend reached $lane $iterm
      }
    }
  }
  if {[dict size $reached] >= 2} {
    dict set broadcast $net $reached
    $net setDoNotTouch 1
  }
}
puts "write broadcast: [dict size $broadcast] nets held from the placer's repair"

# LANE GROUPS
puts "lane groups: [assign_lane_groups]"

# PER-LANE REGISTERS OF OTHER UNITS
# The dispatcher's per-lane copies feed only their lane's address logic at the
# outer end of its channel. Left outside the fence, placement set them in the
# gaps between the north pairs, where there are no rows. A register outside
# the lanes whose loads all lie in one lane therefore joins that lane. The
# column offsets also feed their own increment, so the copies are found by
# name as well. The gates that then feed only a lane's cells and copies join
# it too.
set lane_of_name {}
foreach inst [$block getInsts] {
  set lane [inst_lane $inst]
  if {$lane ne "none"} {
    dict set lane_of_name $inst $lane
  }
}
array unset fanout_lane_memo
set joined {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst isFixed] || [$inst getGroup] ne "NULL" || [dict exists $lane_of_name $inst]} {
    continue
  }
  set lane [fanout_lane $inst $lane_of_name]
  dict for {copy_lane geometry} $lanes {
    if {[regexp "^[string map [list LANE $copy_lane] $lane_copy_pattern]" [$inst getName]]} {
      set lane $copy_lane
    }
  }
  if {$lane in {none open}} {
    continue
  }
  [$block findGroup lane_$lane] addInst $inst
  dict set lane_of_name $inst $lane
  dict incr joined $lane
}
puts "registers of other units joined to a lane: $joined"
array unset fanout_lane_memo
set joined {}
foreach inst [$block getInsts] {
  if {[is_register $inst] || [$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set lane [fanout_lane $inst $lane_of_name]
  if {$lane in {none open}} {
    continue
  }
  [$block findGroup lane_$lane] addInst $inst
  dict incr joined $lane
}
puts "gates of other units joined to a lane: $joined"

# GLOBAL PLACEMENT
# The placer's repair would buffer the scan enable by fanout alone, so the net
# is held until its own tree is built below.
$scan_enable setDoNotTouch 1
global_placement -timing_driven -density $place_density

# BROADCAST BUFFERS
# One buffer a lane and net, on the band side of the channel mouth, drives
# that lane's registers of the net. The buffers of a lane are spread along the
# mouth in net order, so that the legalizer does not have to pull a pile of
# them apart. Each carries its lane's name, as the bank clock buffers do, so
# that the repair buffers put on the trunk beside it join that lane too.
set buffer_master [[ord::get_db] findMaster $broadcast_buffer]
set mouth_offset [dbu $broadcast_mouth_offset]
set lane_names {}
dict for {lane geometry} $lanes {
  set first_bank [lindex [dict keys [dict get $geometry banks]] 0]
  regexp {^(.*u_lane[./])} [[lane_macro $lane $first_bank] getName] -> prefix
  dict set lane_names $lane $prefix
}
set count 0
set slots {}
set per_lane [dict size $broadcast]
dict for {net reached} $broadcast {
  $net setDoNotTouch 0
  dict for {lane iterms} $reached {
    set geometry [dict get $lanes $lane]
    lassign [channel_span $geometry] channel_x0 - channel_x1 -
    lassign [dict get $geometry mouth] mouth_x mouth_y
    set inward [dict get $geometry inward]
    set slot [expr {[dict exists $slots $lane] ? [dict get $slots $lane] : 0}]
    dict set slots $lane [expr {$slot + 1}]
    set name "[dict get $lane_names $lane]broadcast_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    set x [expr {$channel_x0 + ($channel_x1 - $channel_x0) * (2 * $slot + 1) / (2 * $per_lane)}]
    $buffer setLocation $x [expr {$mouth_y + $inward * $mouth_offset}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "broadcast buffers: $count"

# SCAN CHAINS
# Chains are stitched by location once the registers have their first places,
# one clock domain to a chain.
stitch_scan_chains $build_dir/scan_chains.tsv

# SCAN ENABLE TREE
# Where scan_en is timed, the clock gates check their test enable against
# their own clock pin, which the clock tree reaches about 200 ps before the
# registers' mean. Their SE pins therefore get a tree of their own from the
# port, beside that of the scan registers.
$scan_enable setDoNotTouch 0
set scan_en_gates {}
if {[info exists ::fxe_scan_en_timed] && $::fxe_scan_en_timed} {
  collapse_buffers [port_net $scan_enable_port]
  set gate_net [odb::dbNet_create $block scan_en_gates]
  foreach iterm [[port_net $scan_enable_port] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_en_gates $iterm
    }
  }
  foreach iterm $scan_en_gates {
    $iterm disconnect
    $iterm connect $gate_net
  }
}
set buffers [build_buffer_tree [port_net $scan_enable_port] $scan_enable_buffer $scan_enable_cluster scan_en_tree]
if {[llength $scan_en_gates] > 0} {
  set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_en_gates_buffer]
  [$gate_root findITerm A] connect [port_net $scan_enable_port]
  [$gate_root findITerm Y] connect $gate_net
  set xs 0
  set ys 0
  foreach iterm $scan_en_gates {
    lassign [inst_centre [$iterm getInst]] x y
    incr xs $x
    incr ys $y
  }
  $gate_root setLocation [expr {$xs / [llength $scan_en_gates]}] [expr {$ys / [llength $scan_en_gates]}]
  $gate_root setPlacementStatus PLACED
  incr buffers [expr {1 + [build_buffer_tree $gate_net $scan_enable_buffer $scan_enable_cluster scan_en_gates_tree]}]
  puts "scan enable of the clock gates: [llength $scan_en_gates] pins"
}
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
lassign [report_displacement $build_dir/reports/5_displacement.rpt $positions $displacement_listed] largest mean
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
