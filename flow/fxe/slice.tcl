source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl

load_stage 3_scan
set block [ord::get_db_block]
set lanes [lane_geometry]
set row_step [dbu $row_height]
set site_step [dbu $site_width]
set core_y0 [[$block getCoreArea] yMin]

# ROWS AND WHAT STANDS ON THEM
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_y {y} {
  global core_y0 row_step
  return [expr {$core_y0 + (($y - $core_y0) / $row_step) * $row_step}]
}

proc is_free {y x0 x1} {
  global taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

# Puts a register on the row at y, at the free site nearest to x.
proc place_register {inst x y} {
  global row_pieces taken site_step
  set width [[$inst getMaster] getWidth]
  if {![dict exists $row_pieces $y]} {
    error "no row at [microns $y] for [$inst getName]"
  }
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$x + $sign * $step * $site_step}]
      foreach piece [dict get $row_pieces $y] {
        lassign $piece x0 x1 orient
        set left [expr {$x0 + (($left - $x0) / $site_step) * $site_step}]
        if {$left >= $x0 && $left + $width <= $x1 && [is_free $y $left [expr {$left + $width}]]} {
          $inst setOrient $orient
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $left [expr {$left + $width}]]
          return [list $left $y]
        }
      }
    }
  }
  error "no free site near [microns $x] [microns $y] for [$inst getName]"
}

# Row of each pin of a bank bus, by bit.
proc bus_rows {macro bus} {
  set rows {}
  foreach iterm [$macro getITerms] {
    set pattern "^${bus}(\\\[(\\d+)\\\])?\$"
    if {[regexp $pattern [[$iterm getMTerm] getName] -> - bit]} {
      set box [$iterm getBBox]
      dict set rows [expr {$bit eq "" ? 0 : $bit}] [row_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[dict size $rows] == 0} {
    error "[$macro getName] has no pins $bus"
  }
  return [lmap bit [lsort -integer [dict keys $rows]] {dict get $rows $bit}]
}

# SLICE COLUMNS
set sites [open $build_dir/slice_sites.tsv w]
puts $sites "lane\tgroup\tcolumn\tindex\tregister\tx\ty"
set empty {}
dict for {lane geometry} $lanes {
  lassign [dict get $geometry region] region_x0 region_y0 region_x1 region_y1
  lassign [dict get $geometry mouth] mouth_x mouth_y
  set inward [dict get $geometry inward]
  set halo [dict get $geometry halo]
  set margin [dbu $channel_column_margin]

  # CHANNEL GROUPS
  set region_registers {}
  foreach {group field place spec} $slice_groups {
    set registers [slice_group_registers $lane $field]
    if {[llength $registers] == 0} {
      lappend empty "lane $lane $group"
      continue
    }
    if {$place eq "region"} {
      lappend region_registers $group $registers
      continue
    }
    # A group split over two banks names the first bit and the count of
    # its part.
    lassign $spec column mode bank bus first count
    if {$first ne ""} {
      set registers [lrange $registers $first [expr {$first + $count - 1}]]
    }
    lassign [dict get [bank_channel $geometry $bank] box] channel_x0 channel_y0 channel_x1 channel_y1
    set width [[[lindex $registers 0] getMaster] getWidth]
    switch $column {
      west   { set x [expr {$channel_x0 + $halo + $margin}] }
      east   { set x [expr {$channel_x1 - $halo - $margin - $width}] }
      centre { set x [expr {($channel_x0 + $channel_x1 - $width) / 2}] }
    }
    set rows [bus_rows [lane_macro $lane $bank] $bus]
    if {$mode eq "after"} {
      set rows [list [lindex $rows end]]
    }
    set y [lindex $rows 0]
    set index 0
    foreach inst $registers {
      if {$index < [llength $rows]} {
        set y [lindex $rows $index]
      } else {
        set y [expr {$y + $inward * $row_step}]
      }
      lassign [place_register $inst $x $y] site_x site_y
      puts $sites "$lane\t$group\t$group\t$index\t[$inst getName]\t$site_x\t$site_y"
      incr index
    }
  }

  # REGION COLUMNS
  # Columns start beyond the halo in front of the mouth and run away from it.
  if {$inward < 0} {
    set first_y [row_y [expr {$mouth_y - $halo - $row_step}]]
    set column_rows [expr {($first_y - $region_y0) / $row_step}]
  } else {
    set first_y [row_y [expr {$mouth_y + $halo + $row_step - 1}]]
    set column_rows [expr {($region_y1 - $first_y) / $row_step}]
  }
  # A group goes on where the last one ended, so no column is left part empty.
  set count 0
  foreach {group registers} $region_registers {
    incr count [llength $registers]
  }
  set columns [expr {($count + $column_rows - 1) / $column_rows}]
  set pitch [dbu $region_column_pitch]
  set column 0
  set slot 0
  foreach {group registers} $region_registers {
    set index 0
    foreach inst $registers {
      if {$slot == $column_rows} {
        set slot 0
        incr column
      }
      set x [expr {$mouth_x + int(($column - ($columns - 1) / 2.0) * $pitch)}]
      set y [expr {$first_y + $inward * $slot * $row_step}]
      lassign [place_register $inst $x $y] site_x site_y
      puts $sites "$lane\t$group\t$group.$column\t$index\t[$inst getName]\t$site_x\t$site_y"
      incr index
      incr slot
    }
  }
}
close $sites
if {[llength $empty] > 0} {
  error "slice groups that match no register: [join $empty {, }]"
}

save_stage 4_slice
