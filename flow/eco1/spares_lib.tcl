# SPARE CELLS
set spare_prefix spare_

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Puts every spare whose centre lies in a lane's channel or region into that
# lane's fence group, and takes every other spare out of any group. Spare
# gates drive nothing, so assign_lane_groups would drop them from their lane:
# a stage that calls it runs this after it.
proc join_spare_fences {lanes} {
  set block [ord::get_db_block]
  foreach inst [spare_cells] {
    lassign [inst_centre $inst] x y
    set group NULL
    dict for {lane geometry} $lanes {
      foreach box [concat [channel_boxes $geometry] [list [dict get $geometry region]]] {
        if {[inside $x $y $box]} {
          set group [$block findGroup lane_$lane]
        }
      }
    }
    set old [$inst getGroup]
    if {$old eq $group} {
      continue
    }
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
}

# REGIONS
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# Pieces of each box that lie outside the cut: full-height pieces west and
# east of it, then the pieces south and north of it.
proc subtract_box {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    foreach piece [list [list $x0 $y0 $mx0 $y1] [list $mx1 $y0 $x1 $y1] \
        [list $mx0 $y0 $mx1 [expr {min($y1, $cy0)}]] [list $mx0 [expr {max($y0, $cy1)}] $mx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

proc row_area_in {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set dx [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
    set dy [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# Named parts of the core that hold spares, in the order in which a point is
# classified: slice channels, lane regions, then the middle band (loader strip
# west, dispatcher centre, packer strip east, the rest of the band) and the
# gaps between the pairs of each edge. Pieces thinner than min_size and gaps
# without rows are left out. Returns a list of name and boxes, in dbu.
proc spare_regions {lanes min_size} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $macro_halo]
  set minimum [dbu $min_size]

  set regions {}
  dict for {lane geometry} $lanes {
    lappend regions channel_$lane [channel_boxes $geometry]
  }
  set lane_boxes {}
  dict for {lane geometry} $lanes {
    lappend regions lane_$lane [list [dict get $geometry region]]
    lappend lane_boxes [dict get $geometry region]
  }

  # MIDDLE BAND
  set band_y0 [tcl::mathfunc::min {*}[lmap box $lane_boxes {lindex $box 1}]]
  set band_y1 [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
  set west_x [tcl::mathfunc::min {*}[lmap box $lane_boxes {lindex $box 0}]]
  set east_x [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 2}]]
  set region_width [expr {[lindex $lane_boxes 0 2] - [lindex $lane_boxes 0 0]}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre [list [list [expr {$middle - $region_width / 2}] $band_y0 [expr {$middle + $region_width / 2}] $band_y1]]
  set rest [list [list $west_x $band_y0 $east_x $band_y1]]
  foreach box $lane_boxes {
    set centre [subtract_box $centre $box]
    set rest [subtract_box $rest $box]
  }
  foreach box $centre {
    set rest [subtract_box $rest $box]
  }
  lappend regions band_west [list [list [$core xMin] $band_y0 $west_x $band_y1]]
  lappend regions band_centre $centre
  lappend regions band_east [list [list $east_x $band_y0 [$core xMax] $band_y1]]
  lappend regions band $rest

  # GAPS BETWEEN PAIRS
  foreach {edge y0 y1} [list south [$core yMin] $band_y0 north $band_y1 [$core yMax]] {
    set gaps [list [list [$core xMin] $y0 [$core xMax] $y1]]
    dict for {lane geometry} $lanes {
      if {[dict get $geometry edge] ne $edge} {
        continue
      }
      lassign [dict get $geometry pair] px0 py0 px1 py1
      set gaps [subtract_box $gaps [list [expr {$px0 - $halo}] $y0 [expr {$px1 + $halo}] $y1]]
    }
    set with_rows {}
    foreach box [lsort -integer -index 0 $gaps] {
      if {[row_area_in $box] > 0} {
        lappend with_rows $box
      }
    }
    set gaps $with_rows
    set index 0
    foreach box $gaps {
      set name [expr {[llength $gaps] == 1 ? "gap_$edge" : "gap_${edge}_$index"}]
      lappend regions $name [list $box]
      incr index
    }
  }

  set kept {}
  foreach {name boxes} $regions {
    set large {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 >= $minimum && $y1 - $y0 >= $minimum} {
        lappend large $box
      }
    }
    if {[llength $large] > 0} {
      lappend kept $name $large
    }
  }
  return $kept
}

proc spare_region_at {regions x y} {
  foreach {name boxes} $regions {
    foreach box $boxes {
      if {[inside $x $y $box]} {
        return $name
      }
    }
  }
  return other
}

# SCAN CHAINS
# Scan inputs and scan output ports reached from a net through buffers and
# inverters. A register's QN net also feeds its functional loads, which end
# at other cells.
proc shift_ends {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend ends [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list register $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $ends
}

# Registers of every chain in shift order, by chain number.
proc trace_chains {} {
  global scan_ports
  set block [ord::get_db_block]
  set chains {}
  dict for {clock range} $scan_ports {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set order {}
      while {$net ne "NULL" && [llength $order] < 100000} {
        set ends [shift_ends $net]
        if {[llength $ends] != 1} {
          error "chain $chain: [llength $ends] shift ends after [llength $order] registers"
        }
        lassign [lindex $ends 0] kind object
        if {$kind eq "port"} {
          break
        }
        lappend order $object
        set net [[$object findITerm QN] getNet]
      }
      dict set chains $chain $order
    }
  }
  return $chains
}

# CONNECTIONS
# Of the nets given, the one with a pin nearest the point, and its distance.
proc nearest_net {nets x y} {
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {[llength $best] == 0 || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}
