source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl
source $flow_dir/eco1/spares_lib.tcl

set start_time [clock seconds]
load_stage e1_change $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set lanes [lane_geometry]
set cells_before [cell_snapshot]

proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}
set utilization_before [utilization]

# CLUSTER TARGETS
# Each named part of the core is cut into tiles of about one pitch on a side,
# and a cluster goes to the centre of each tile.
set spare_pitch 30.0                 ;# um, side of a tile
set spare_min_part 5.0               ;# um, thinner pieces get no cluster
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
# Fill was removed with the functional change, so the gaps between cells are
# free sites.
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
  dict set fence_boxes $lane [list [dict get $geometry channel] [dict get $geometry region]]
}

# Stretches of a free gap on the row from y0 to y1 where a spare may stand:
# inside its lane's fence, or outside every fence for a spare of no lane.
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

# Puts a spare on the free site nearest the target, measured from its centre.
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
  $inst setPlacementStatus PLACED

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

# CLUSTERS
set spare_cluster {
  flop  SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set clusters {}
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
  }

  # Every input is tied low but the NAND2's, which takes the high tie, so that
  # a metal change finds both constants in each cluster.
  set low [odb::dbNet_create $block ${cluster}_low]
  set high [odb::dbNet_create $block ${cluster}_high]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high
  dict for {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $kind eq "flop" && $pin ne "D"} {
        continue
      }
      $iterm connect [expr {$kind eq "nand2" ? $high : $low}]
    }
    # Repair must not remove the unloaded gates. The flops stay free, because
    # a dont_touch flop stops the clock tree builder, and so do the tie cells,
    # whose pin the repair stage reconnects to mark the unwired tie net.
    if {$kind ni {flop tielo tiehi}} {
      $inst setDoNotTouch 1
    }
  }
  lappend clusters [dict create name $cluster target $name cells $cells]
  incr index
}

# SCAN LINKS
# A spare flop goes into the chain link that passes nearest to it, between two
# free-running clk_core registers that the link joins directly, and hangs on
# the nearest free-running leaf of the clock tree. The spare then shares a
# branch with both neighbours, so the new links carry little skew as hold.
set chains_before [trace_chains]
set links {}
dict for {chain order} $chains_before {
  lassign [dict get $scan_ports clk_core] first last
  if {$chain < $first || $chain > $last} {
    continue
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set net [[$from findITerm QN] getNet]
    if {[[$to findITerm SI] getNet] ne $net || [is_synchronizer_stage $from] || [is_synchronizer_stage $to]} {
      continue
    }
    if {[clock_branch $from] ne "clk_core" || [clock_branch $to] ne "clk_core"} {
      continue
    }
    lappend links [list $chain $from $to {*}[inst_centre $from] {*}[inst_centre $to]]
  }
}

# Free-running clock leaves
set clock_leaves {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match $spare_prefix* [$inst getName]]
      || [register_clock $inst] ne "clk_core" || [clock_branch $inst] ne "clk_core"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
    dict set clock_leaves $net 1
  }
}
foreach net [dict keys $clock_leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] findITerm SI] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK")} {
      dict unset clock_leaves $net
      break
    }
  }
}

# Scan enable leaves
set enable_root [[$block findBTerm $scan_enable_port] getNet]
set enable_leaves {}
set pending [list $enable_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables > 0 && $net ne $enable_root} {
    dict set enable_leaves $net $loads
  }
}

# Insertion
set insertions {}
set touched {}
foreach cluster $clusters {
  set flop [dict get $cluster cells flop]
  lassign [inst_centre $flop] x y

  set best {}
  set position 0
  foreach link $links {
    lassign $link chain from to fx fy tx ty
    set detour [expr {abs($fx - $x) + abs($fy - $y) + abs($tx - $x) + abs($ty - $y)
      - abs($fx - $tx) - abs($fy - $ty)}]
    if {[llength $best] == 0 || $detour < [lindex $best 0]} {
      set best [list $detour $position]
    }
    incr position
  }
  if {[llength $best] == 0} {
    error "no chain link left for [$flop getName]"
  }
  lassign $best detour position
  lassign [lindex $links $position] chain from to
  set links [lreplace $links $position $position]
  set link_net [[$from findITerm QN] getNet]
  set scan_net [odb::dbNet_create $block [dict get $cluster name]_scan]
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect $scan_net
  [$flop findITerm QN] connect $scan_net
  [$flop findITerm SI] connect $link_net

  lassign [nearest_net [dict keys $clock_leaves] $x $y] clock_net clock_distance
  [$flop findITerm CLK] connect $clock_net

  set open {}
  dict for {net loads} $enable_leaves {
    if {$loads < $scan_enable_cluster} {
      lappend open $net
    }
  }
  lassign [nearest_net $open $x $y] enable_net enable_distance
  [$flop findITerm SE] connect $enable_net
  dict incr enable_leaves $enable_net

  lappend insertions [list [$flop getName] $chain [$from getName] [$to getName] [microns $detour] \
    [$clock_net getName] [microns $clock_distance] [$enable_net getName] [microns $enable_distance]]
  foreach net [list $link_net $clock_net $enable_net] {
    dict set touched [$net getName] 1
  }
}

# LEGALIZE NEW CELLS
# The spares already stand on free sites, and every other cell is locked, so
# the legalizer only checks them.
join_spare_fences $lanes
legalize_new_cells $cells_before
check_placement -verbose
if {[report_cell_moves stdout $cells_before] > 0} {
  error "cells of the input moved"
}

# CHAIN CHECK
set chains_after [trace_chains]
set chained {}
dict for {chain order} $chains_after {
  if {[is_synchronizer_stage [lindex $order end]]} {
    error "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }
  foreach inst $order {
    dict set chained $inst $chain
  }
}
foreach cluster $clusters {
  if {![dict exists $chained [dict get $cluster cells flop]]} {
    error "[[dict get $cluster cells flop] getName] is in no chain"
  }
}

# WIRES OF CHANGED NETS
# Nets that lost or gained a pin are wired again by the route stage.
unwire_nets [lmap name [dict keys $touched] {$block findNet $name}]
save_stage e2_spares

# SPARE LIST
set spares {}
foreach cluster $clusters {
  dict for {kind inst} [dict get $cluster cells] {
    lassign [inst_centre $inst] x y
    lappend spares [list [$inst getName] [[$inst getMaster] getName] $kind [spare_region_at $regions $x $y] \
      {*}[$inst getLocation] $x $y]
  }
}
set stream [open $build_dir/spare_cells.tsv w]
puts $stream "# Generated by flow/eco1/spares.tcl. Locations are cell origins in microns from the die origin."
puts $stream "cell\tmaster\tkind\tregion\tx\ty"
foreach spare $spares {
  lassign $spare name master kind region x y
  puts $stream [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $master $kind $region [microns $x] [microns $y]]
}
close $stream

# REPORT
set core [$block getCoreArea]
set core_area [area_um2 [expr {double([$core dx]) * [$core dy]}]]
set spare_area 0.0
foreach spare $spares {
  set master [[ord::get_db] findMaster [lindex $spare 1]]
  set spare_area [expr {$spare_area + [area_um2 [expr {double([$master getWidth]) * [$master getHeight]}]]}]
}
set report [open $build_dir/reports/e2_spares.rpt w]
puts $report [format "spare cells   %d in %d clusters, %.1f um2" [llength $spares] [llength $clusters] $spare_area]
puts $report [format "utilization   %.2f%% before, %.2f%% after" $utilization_before [utilization]]
puts $report [format "density       %.2f spares per 1,000 um2 of core (%.0f um2)" \
  [expr {1000.0 * [llength $spares] / $core_area}] $core_area]

# BY REGION AND MASTER
# The rest of the core (banks, halos and the gaps between the north pairs)
# has no rows.
set masters [lsort -unique [lmap spare $spares {lindex $spare 1}]]
set short_names [lmap master $masters {regsub {_ASAP7_75t_.*} $master {}}]
puts $report "\n[format %-12s region] [format %8s um2] [format %9s per_1000] [join [lmap name $short_names {format %8s $name}] {}] [format %6s total]"
set rest $core_area
foreach {name boxes} [concat $regions {other {}}] {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [area_um2 [box_area $box]]}]
  }
  if {$name eq "other"} {
    set area $rest
  }
  set rest [expr {$rest - $area}]
  set counts {}
  foreach master $masters {
    lappend counts [llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 3 $spares $name] $master]]
  }
  set total [tcl::mathop::+ {*}$counts]
  puts $report "[format %-12s $name] [format %8.0f $area] [format %9.2f [expr {1000.0 * $total / $area}]] [join [lmap count $counts {format %8d $count}] {}] [format %6d $total]"
}

# DISTANCE TO THE NEAREST SPARE
# Measured from every point of a 1 um grid over the core, and again from the
# points that lie on a row, where logic can stand.
set grid_step [dbu 1.0]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set y [snap_up [$box yMin] [$core yMin] $grid_step]} {$y < [$box yMax]} {incr y $grid_step} {
    dict lappend row_spans $y [list [$box xMin] [$box xMax]]
  }
}
puts $report "\nlargest Manhattan distance to a spare of each kind, um"
puts $report "[format %-6s kind] [format %8s core] [format %16s at] [format %8s rows] [format %16s at]"
foreach {kind master} $spare_cluster {
  set points [lmap spare [lsearch -all -inline -exact -index 2 $spares $kind] {lrange $spare 6 7}]
  set worst {0 0 0}
  set worst_on_row {0 0 0}
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $grid_step} {
    set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $grid_step} {
      set nearest {}
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
      if {$nearest > [lindex $worst_on_row 0]} {
        foreach span $spans {
          if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set worst_on_row [list $nearest $x $y]
            break
          }
        }
      }
    }
  }
  set line [format %-6s $kind]
  foreach figure [list $worst $worst_on_row] {
    lassign $figure distance x y
    append line [format " %8.1f %16s" [microns $distance] [format "(%.0f, %.0f)" [microns $x] [microns $y]]]
  }
  puts $report $line
}

# Links and nets
puts $report "\nscan links (chain: after, spare, before; detour; clock leaf and scan enable leaf with distance)"
foreach insertion $insertions {
  lassign $insertion flop chain from to detour clock_net clock_distance enable_net enable_distance
  puts $report [format "  %d: %s, %s, %s; %.1f um; %s %.1f um, %s %.1f um" $chain $from $flop $to $detour \
    $clock_net $clock_distance $enable_net $enable_distance]
}
puts $report "\nchain  registers before  after"
dict for {chain order} $chains_before {
  puts $report [format "%5d  %16d  %5d" $chain [llength $order] [llength [dict get $chains_after $chain]]]
}
puts $report "\nnets of the input that spares join: [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $report "  $name"
}
puts $report [format "\nstage time    %d s" [expr {[clock seconds] - $start_time}]]
close $report
