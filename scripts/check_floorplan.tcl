# FLOORPLAN_SETUP names the flow settings of a layout with an outline of its own.
if {[info exists ::env(FLOORPLAN_SETUP)] && $::env(FLOORPLAN_SETUP) ne ""} {
  source $::env(FLOORPLAN_SETUP)
} else {
  source [file dirname [info script]]/../flow/fxe/setup.tcl
}
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

read_libraries
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set failures {}

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result outline [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}] \
  [format "core %.3f x %.3f um, settings %.3f x %.3f" $width $height $core_width $core_height]
result aspect_ratio [expr {$aspect >= 1.0 && $aspect <= 1.5}] [format "%.3f, allowed 1 to 1.5" $aspect]

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$outline_frozen} {
  # The 56% holds for the routed design. Before the tree and repair the
  # placement must only stay under it.
  result utilization [expr {$utilization <= $utilization_target + $utilization_margin}] \
    [format "%.2f%%, at most %.1f%% before routing, the frozen outline holds %.1f%% when routed" \
      $utilization [expr {$utilization_target + $utilization_margin}] $utilization_target]
  set frozen_size [expr {[$core dx] == [dbu $core_width] && [$core dy] == [dbu $core_height]}]
  result outline $frozen_size [format "core %.3f x %.3f um, frozen %.3f x %.3f um" \
    [microns [$core dx]] [microns [$core dy]] $core_width $core_height]
} else {
  result utilization [expr {$utilization <= 100.0 * $place_density}] \
    [format "%.2f%% of a provisional outline, at most %.1f%% until the outline is frozen at %.1f%%" \
      $utilization [expr {100.0 * $place_density}] $utilization_target]
}

# MACROS
# The pair sites follow the lanes that the banks' names give, so each of those
# lanes must hold exactly its two banks.
set macros [lane_macros]
if {[catch {pair_sites} sites]} {
  result macro_count 0 $sites
  error "floorplan check fails: [join $failures {, }]"
}
set banks_per_lane [llength [lsearch -all -not -exact $bank_columns channel]]
set banks_ok [expr {[llength $macros] == $banks_per_lane * [llength $sites]}]
dict for {lane insts} [netlist_lanes] {
  set banks_ok [expr {$banks_ok && [llength $insts] == $banks_per_lane}]
}
result macro_count $banks_ok "[llength $macros] $macro_master for [llength $sites] pair sites"
set lanes [lane_geometry]
set site_step [dbu $site_width]
dict for {lane geometry} $lanes {
  dict for {bank site} [dict get $geometry banks] {
    lassign $site x y orient
    if {[catch {lane_macro $lane $bank} inst]} {
      result macro_site 0 $inst
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set ok [expr {$placed_x == $x && $placed_y == $y && [$inst getOrient] eq $orient && [$inst isFixed]}]
    if {$macro_site_grid} {
      set ok [expr {$ok && ($placed_x - [$core xMin]) % $site_step == 0}]
    }
    result macro_site $ok "[$inst getName] at [microns $placed_x] [microns $placed_y] [$inst getOrient], site [microns $x] [microns $y] $orient"
  }
}

# KEEP-OUTS
set halo [dbu $macro_halo]
set halo_faults 0
set fence_faults 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set box [box_list [$inst getBBox]]
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      incr halo_faults
    }
  }
  set group [$inst getGroup]
  set member [expr {$group eq "NULL" ? "" : [$group getName]}]
  lassign [inst_centre $inst] x y
  dict for {lane geometry} $lanes {
    set inside 0
    foreach box [concat [channel_boxes $geometry] [list [dict get $geometry region]]] {
      set inside [expr {$inside || [inside $x $y $box]}]
    }
    if {$member eq "lane_$lane" && !$inside || $member ne "lane_$lane" && $inside && [$master getType] eq "CORE"} {
      incr fence_faults
    }
  }
}
result macro_halo [expr {$halo_faults == 0}] "$halo_faults cells within $macro_halo um of a bank"
result lane_fences [expr {$fence_faults == 0}] "$fence_faults cells on the wrong side of a lane fence"
# Rows under the minimum width stand only in slice channels and their
# mouths within a halo and a row of the banks, where the frozen outline leaves no room
# for wider ones, and each of them must keep its tap cells at both ends.
set narrow 0
set channel_rows 0
set untapped 0
set tapped_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict set tapped_ends [list [$box yMin] [$box xMin]] 1
    dict set tapped_ends [list [$box yMin] [$box xMax]] 1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_width [microns [$box dx]]
  if {$row_width >= $min_row_width} {
    continue
  }
  set in_channel 0
  dict for {lane geometry} $lanes {
    foreach channel [channel_boxes $geometry] {
      lassign $channel cx0 cy0 cx1 cy1
      set reach [dbu [expr {$macro_halo + $row_height}]]
      if {[$box xMin] >= $cx0 && [$box xMax] <= $cx1 && [$box yMin] >= $cy0 - $reach && [$box yMax] <= $cy1 + $reach} {
        set in_channel 1
      }
    }
  }
  if {!$in_channel || $row_width < $channel_row_min_width} {
    incr narrow
    continue
  }
  incr channel_rows
  if {![dict exists $tapped_ends [list [$box yMin] [$box xMin]]] || ![dict exists $tapped_ends [list [$box yMin] [$box xMax]]]} {
    incr untapped
  }
}
result row_width [expr {$narrow == 0 && $untapped == 0}] \
  "$narrow rows narrower than $min_row_width um outside the slice channels, $channel_rows channel rows of at least $channel_row_min_width um, $untapped without a tap at each end"
set groups 0
foreach entry $sites {
  if {[$block findGroup lane_[lindex $entry 0]] ne "NULL"} {
    incr groups
  }
}
result lane_groups [expr {$groups == [llength $sites]}] "$groups lane fences for [llength $sites] lanes"

# SRAM SUPPLIES
# Every SRAM must reach the mesh on both nets through its own grid: the
# power grid check finds no part of either net cut off, and M5 straps of
# both nets cross every SRAM.
foreach net_name {VDD VSS} {
  set cut_off [catch {check_power_grid -net $net_name} message]
  set net [$block findNet $net_name]
  set strapped 0
  foreach macro $macros {
    set macro_box [box_list [$macro getBBox]]
    set straps 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [overlaps [box_list $shape] $macro_box]} {
          incr straps
        }
      }
    }
    if {$straps >= 2} {
      incr strapped
    }
  }
  result sram_supply_$net_name [expr {!$cut_off && $strapped == [llength $macros]}] \
    "[expr {$cut_off ? "parts cut off from the grid" : "grid connected"}], $strapped of [llength $macros] $macro_master with two or more M5 straps"
}

# PIN SIDES
set die [$block getDieArea]
set ranges [pin_ranges $lanes]
set misplaced {}
set counted 0
foreach {pattern edge} $pin_edges {
  lassign [dict get $ranges $edge] low high
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getSigType] in {POWER GROUND}} {
      continue
    }
    incr counted
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      left   { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
      right  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
      top    { set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
      bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
    }
    if {!$ok} {
      lappend misplaced [$port getName]
    }
  }
}
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $counted == $ports}] \
  "$counted of $ports ports named in the settings, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
set setting_ok [expr {[[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel] <= $top_level}]
set high_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$setting_ok && $high_pins == 0 && $high_wires == 0}] \
  "signal layers $signal_layers, $high_pins pin shapes and $high_wires wire shapes above $top_signal_layer"

# SCAN CHAINS
set plain 0
set scan_registers {}
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    incr plain
  }
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_registers $inst 0
  }
}
result scan_registers [expr {$plain == 0 && [dict size $scan_registers] > 0}] \
  "[dict size $scan_registers] scan registers, $plain plain flops left"

# Follows the shift path from a net to the next scan input, through buffers
# and inverters. After routing a register output can feed hold buffers of
# functional paths beside its scan link, and repair can split a link with an
# inverter pair, so every such branch is followed.
proc next_scan_input {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([regexp $::buffer_pattern $master] || [regexp {^INVx} $master])} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

# Buffers and inverters that timing repair put between the last register
# and the port are followed on every branch. Whether the chain shifts the
# right value is left to the scan shift check.
proc reaches_port {net name} {
  set front [list $net]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach port [$net getBTerms] {
        if {[$port getName] eq $name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([regexp $::buffer_pattern $master] || [regexp {^INVx} $master])} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return 0
}

set chained 0
set lengths {}
dict for {clock range} $scan_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set members {}
    set clocks {}
    while {$net ne "NULL"} {
      set input [next_scan_input $net]
      if {$input eq "NULL"} {
        break
      }
      set inst [$input getInst]
      if {[dict exists $members $inst]} {
        break
      }
      dict set members $inst 1
      dict set clocks [register_clock $inst] 1
      set net [[$inst findITerm QN] getNet]
    }
    set length [dict size $members]
    set last_inst [lindex [dict keys $members] end]
    set ends [expr {$length > 0 && [reaches_port $net "scan_out\[$chain\]"]}]
    set domain_ok [expr {[dict keys $clocks] eq [list $clock]}]
    set end_ok [expr {$length > 0 && ![is_synchronizer_stage $last_inst]}]
    result scan_chain_$chain [expr {$ends && $domain_ok && $end_ok}] \
      "$length registers on [dict keys $clocks], ends at scan_out\[$chain\]: [expr {$ends ? "yes" : "no"}], last [expr {$length ? [$last_inst getName] : "-"}]"
    incr chained $length
    dict set lengths $chain $length
    foreach inst [dict keys $members] {
      dict set scan_registers $inst 1
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_registers] 0]]
result scan_coverage [expr {$unchained == 0}] "$chained registers in chains, $unchained scan registers in none"

# SCAN ENABLE TREE
set enable [[$block findBTerm $scan_enable_port] getNet]
set worst 0
set pending [list $enable]
set reached 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
  set worst [expr {max($worst, $loads)}]
}
result scan_enable_tree [expr {$worst <= $scan_enable_cluster && $reached >= [dict size $scan_registers]}] \
  "largest fanout $worst, $reached scan enable pins reached through buffers"

if {[llength $failures] > 0} {
  error "floorplan check fails: [join $failures {, }]"
}
puts "floorplan check passes"
