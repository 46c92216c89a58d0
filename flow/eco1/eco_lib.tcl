source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl

proc load_base_database {path} {
  global sdc_file dont_use_cells timing_corners
  read_libraries $timing_corners
  read_db $path
  read_sdc $sdc_file
  set_dont_use $dont_use_cells
  set_layer_values
}

# Master, place and orientation of every cell, by name.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Removes the logic behind a net that nothing reads any more, back to
# registers, macros and ports. Returns the removed cells and the nets whose
# loads they were.
proc remove_dead_logic {net} {
  set removed {}
  set fed {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      dict set fed [$net getName] $net
      continue
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend pending $input
      }
    }
    lappend removed [$driver getName]
    dict unset fed [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return [list $removed $fed]
}

# SLICE SITES
proc read_slice_sites {path} {
  set stream [open $path]
  gets $stream
  set sites {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] lane group column index name x y
    dict lappend sites "$lane $group" [list $column $index $name $x $y]
  }
  close $stream
  return $sites
}

# Lane and slice group of a register name, or an empty list.
proc slice_group_of {name} {
  foreach entry [pair_sites] {
    set lane [lindex $entry 0]
    foreach {group field place spec} $::slice_groups {
      if {[regexp "^[lane_pattern $lane]($field)" $name]} {
        return [list $lane $group]
      }
    }
  }
  return {}
}

# The slot after the last scripted register of a group's last column.
proc next_slice_site {sites lane group} {
  set rows [dict get $sites "$lane $group"]
  set column [lindex [lsort -dictionary [lsearch -all -inline -index 0 -subindices $rows *]] end]
  set column_rows [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $column]]
  if {[llength $column_rows] < 2} {
    error "column $column of lane $lane $group has too few sites to extend"
  }
  lassign [lindex $column_rows end] column index name x y
  set step [expr {$y - [lindex [lindex $column_rows end-1] 4]}]
  return [list $column [expr {$index + 1}] $x [expr {$y + $step}] $step]
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row starts at y = $y"
}

# Free sites of a row between x0 and x1, as {left right} pairs.
proc free_spans {y x0 x1} {
  set block [ord::get_db_block]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend pieces [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < $y + [dbu $::row_height] && [$box yMax] > $y
          && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece left right
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$end <= $left || $start >= $right} {
        continue
      }
      if {$start > $left} {
        lappend spans [list $left $start]
      }
      set left [expr {max($left, $end)}]
    }
    if {$left < $right} {
      lappend spans [list $left $right]
    }
  }
  return $spans
}

# The free place nearest to a slot, on the slot's row or beyond it in the
# column's direction, so that the column keeps its bit order.
proc nearest_free_place {inst x y step reach_rows} {
  set width [[$inst getMaster] getWidth]
  set site_step [dbu $::site_width]
  set reach [expr {$reach_rows * abs($step)}]
  set best {}
  for {set row 0} {$row <= $reach_rows} {incr row} {
    set row_y [expr {$y + $row * $step}]
    foreach span [free_spans $row_y [expr {$x - $reach}] [expr {$x + $reach + $width}]] {
      lassign $span left right
      if {$right - $left < $width} {
        continue
      }
      set place [expr {min(max($x, $left), $right - $width)}]
      set place [expr {$left + (($place - $left) / $site_step) * $site_step}]
      set distance [expr {abs($place - $x) + abs($row_y - $y)}]
      if {[llength $best] == 0 || $distance < [lindex $best 2]} {
        set best [list $place $row_y $distance]
      }
    }
  }
  if {[llength $best] == 0} {
    error "no free place within $reach_rows rows of [microns $x] [microns $y] for [$inst getName]"
  }
  return [lrange $best 0 1]
}

proc place_at_site {inst x y} {
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Mean place of the placed cells that share a signal net with an instance.
proc connected_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      set box [$cell getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] connects to no placed cell"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A cell that stands inside a lane fence joins that lane's group, or the
# legalizer would push it out of the fence.
proc join_fence_group {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
          error "region [$region getName] has no group"
        }
        $group addInst $inst
        return [$region getName]
      }
    }
  }
  return ""
}

# Nearest placed scan register among instance names.
proc nearest_instance {inst names} {
  set block [ord::get_db_block]
  set origin [$inst getLocation]
  set best NULL
  set best_distance 0
  foreach name $names {
    set other [$block findInst $name]
    if {$other eq "NULL" || ![$other isPlaced] || [$other findITerm SI] eq "NULL"} {
      continue
    }
    set location [$other getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no placed scan register among the clock peers of [$inst getName]"
  }
  return $best
}

# Legalizes the cells that are not in a snapshot, with every other cell
# locked where it stands.
proc legalize_new_cells {snapshot {held {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $snapshot [$inst getName]] || $inst in $held)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc unwire_nets {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Cells of a snapshot that moved, turned or changed master, counted into a report.
proc report_cell_moves {channel snapshot} {
  set moved {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $snapshot $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  puts $channel "start cells moved   [llength $moved]"
  foreach name [lrange $moved 0 19] {
    puts $channel "  $name"
  }
  puts $channel "start cells resized [llength $resized]"
  return [llength $moved]
}

# Signal nets with two pins or more and no wire.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
          && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The incremental global router routes only nets that change in its own
# session. Nets that an earlier session left without wires are disconnected
# from one pin and connected again, which marks them for it.
proc mark_unrouted_dirty {} {
  set count 0
  foreach name [unrouted_nets] {
    set net [[ord::get_db_block] findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr count
  }
  return $count
}

# Register input pins that are new or that a new cell drives, by STA name.
proc change_endpoints {base_cells} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set new_register [expr {![dict exists $base_cells [$inst getName]]}]
    foreach pin_name {D SI} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      # Pins tied to a constant have no path to time.
      set driver_new 0
      set tied 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && ![dict exists $base_cells [[$other getInst] getName]]} {
          set driver_new 1
        }
        if {[$other isOutputSignal] && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {($new_register || $driver_new) && !$tied} {
        lappend pins "[string map {\\ {}} [$inst getName]]/$pin_name"
      }
    }
  }
  return $pins
}

# Worst slack of a pin over every mode and corner, in ps.
proc endpoint_slack {pin_name check} {
  set pin [get_pins $pin_name]
  set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack eq "INF"} {
    error "$pin_name has no $check slack"
  }
  return $slack
}

proc pin_location {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Signal nets of cells that a snapshot does not hold.
proc nets_of_new_cells {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $snapshot [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Masters of the release 1.0 cells, by name, as the change stage listed them.
proc read_base_cells {path} {
  set cells {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master
    dict set cells $name $master
  }
  close $stream
  return $cells
}
