# Endpoints that only a set_max_delay from an asynchronous input reaches (the
# reset synchronizers' first stages) are listed by check_setup although the
# bound times them, so they count as constrained when a path-delay path ends there.
proc count_unconstrained {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[string trim $text] eq ""} {
    return 0
  }
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    error "$report: no count of unconstrained endpoints"
  }
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {![string match "  *" $line] || [string match */SI $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      continue
    }
    set paths [find_timing_paths -to $pins -path_delay max]
    foreach path $paths {
      if {[$path is_path_delay]} {
        incr count -1
        break
      }
    }
  }
  return $count
}

proc value_or {values keys default} {
  if {[dict exists $values {*}$keys]} {
    return [dict get $values {*}$keys]
  }
  return $default
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc area_um2 {value} {
  return [expr {[microns [microns $value]]}]
}

# Nets whose guides on a vertical layer cross a channel mouth, by lane and
# layer. A net counts once on each layer however many of its boxes cross.
proc mouth_crossings {guide_file lanes} {
  set vertical {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
      dict set vertical [$layer getName] [$layer getPitch]
    }
  }
  set seen {}
  set net ""
  set stream [open $guide_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
      continue
    }
    if {[llength $line] != 5} {
      continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $vertical $layer]} {
      continue
    }
    dict for {lane geometry} $lanes {
      set mouth_y [lindex [dict get $geometry mouth] 1]
      foreach channel [channel_boxes $geometry] {
        lassign $channel cx0 - cx1 -
        if {$y0 < $mouth_y && $y1 > $mouth_y && $x0 < $cx1 && $x1 > $cx0} {
          dict set seen "$lane $layer" $net 1
        }
      }
    }
  }
  close $stream
  set crossings {}
  dict for {key nets} $seen {
    dict set crossings $key [dict size $nets]
  }
  return [list $vertical $crossings]
}

proc report_placement {file guide_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set lanes [lane_geometry]
  set out [open $file w]

  # UTILIZATION
  set areas {cells 0 taps 0 macros 0}
  set lane_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
      continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    lassign [inst_centre $inst] x y
    set group [$inst getGroup]
    set member [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict for {lane geometry} $lanes {
      set own [expr {$member eq "lane_$lane" ? "lane" : "other"}]
      set parts [list region [list [dict get $geometry region]] channel [channel_boxes $geometry]]
      set anywhere 0
      foreach part {channel region} {
        foreach box [dict get $parts $part] {
          if {[inside $x $y $box]} {
            dict set lane_area $lane $part $own [expr {[value_or $lane_area [list $lane $part $own] 0.0] + $area}]
            set anywhere 1
          }
        }
      }
      if {$own eq "lane" && !$anywhere} {
        dict set lane_area $lane outside [expr {[value_or $lane_area [list $lane outside] 0.0] + $area}]
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $areas]]
  puts $out "UTILIZATION"
  puts $out [format "core_area_um2 %.1f" [area_um2 $core_area]]
  dict for {kind area} $areas {
    puts $out [format "%s_area_um2 %.1f" $kind [area_um2 $area]]
  }
  puts $out [format "utilization_pct %.2f" [expr {100.0 * $total / $core_area}]]
  puts $out ""

  # LANE AREA
  # Free area is the row area inside a box, so halos and cut rows do not count.
  puts $out "LANE AREA (um2 of cell area by cell centre, free area in rows)"
  puts $out [format "%-5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" lane channel ch_free \
    ch_lane ch_other ch_pct region rg_free rg_lane rg_other rg_pct outside]
  dict for {lane geometry} $lanes {
    set row [list $lane]
    set parts [list channel [channel_boxes $geometry] region [list [dict get $geometry region]]]
    foreach part {channel region} {
      set box_area 0.0
      set free 0.0
      foreach box [dict get $parts $part] {
        lassign $box x0 y0 x1 y1
        set box_area [expr {$box_area + double($x1 - $x0) * ($y1 - $y0)}]
        foreach core_row [$block getRows] {
          set row_box [$core_row getBBox]
          set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
          set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
          if {$dx > 0 && $dy > 0} {
            set free [expr {$free + double($dx) * $dy}]
          }
        }
      }
      set own_area [value_or $lane_area [list $lane $part lane] 0.0]
      lappend row [area_um2 $box_area] [area_um2 $free] [area_um2 $own_area] \
        [area_um2 [value_or $lane_area [list $lane $part other] 0.0]] \
        [expr {$free > 0 ? 100.0 * $own_area / $free : 0.0}]
    }
    lappend row [area_um2 [value_or $lane_area [list $lane outside] 0.0]]
    puts $out [format "%-5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  puts $out ""

  # CHANNEL MOUTHS
  lassign [mouth_crossings $guide_file $lanes] vertical crossings
  puts $out "CHANNEL MOUTHS (nets whose global route guides cross each mouth, against tracks)"
  puts $out [format "%-5s %-6s %8s %8s %8s" lane layer nets tracks usage_pct]
  dict for {lane geometry} $lanes {
    set x0 0
    set x1 0
    foreach channel [channel_boxes $geometry] {
      incr x1 [expr {[lindex $channel 2] - [lindex $channel 0]}]
    }
    set all_nets 0
    set all_tracks 0
    dict for {layer pitch} $vertical {
      if {$layer in {M1 M9}} {
        continue
      }
      set nets [value_or $crossings [list "$lane $layer"] 0]
      set tracks [expr {($x1 - $x0) / $pitch}]
      incr all_nets $nets
      incr all_tracks $tracks
      puts $out [format "%-5s %-6s %8d %8d %8.1f" $lane $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
    puts $out [format "%-5s %-6s %8d %8d %8.1f" $lane all $all_nets $all_tracks [expr {100.0 * $all_nets / $all_tracks}]]
  }
  close $out
  set stream [open $file]
  puts [read $stream]
  close $stream
}

# Markers that the router's report lists, one a violation.
proc count_route_markers {report} {
  if {![file exists $report]} {
    error "$report: the router wrote no report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Standard cells by threshold flavor, taps and fill left out.
proc report_vt_mix {file} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr total
  }
  set out [open $file w]
  dict for {flavor count} $counts {
    puts $out [format "%-3s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  puts $out [format "all %6d" $total]
  close $out
  return [expr {100.0 * [value_or $counts SL 0] / $total}]
}

# Locations of every movable standard cell, taken before a legalization.
proc placement_positions {} {
  set positions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    dict set positions $inst [$inst getLocation]
  }
  return $positions
}

# What lies under a point before legalization: a bank or its halo, a lane
# fence, or neither (open).
proc location_kind {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[inside $x $y [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]} {
      return bank
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        return "fence [$region getName]"
      }
    }
  }
  return open
}

# Moves of the last legalization, largest first, with each cell's group and
# what lay under its place before. Returns the largest and the mean move.
proc report_displacement {file positions {count 25}} {
  set moves {}
  set total 0.0
  foreach {inst location} $positions {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    set total [expr {$total + $move}]
    lappend moves [list $move $inst $x0 $y0]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set cells [llength $moves]
  set mean [expr {$cells > 0 ? $total / $cells : 0.0}]
  set largest [expr {$cells > 0 ? [lindex $moves 0 0] : 0.0}]
  set over_10 0
  foreach item $moves {
    if {[lindex $item 0] > 10.0} {
      incr over_10
    }
  }
  set stream [open $file w]
  puts $stream [format "cells %d  mean %.2f um  largest %.1f um  over 10 um %d" $cells $mean $largest $over_10]
  puts $stream [format "%-8s %-56s %-22s %-8s %s" move cell master group "place before"]
  foreach item [lrange $moves 0 [expr {$count - 1}]] {
    lassign $item move inst x0 y0
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "none" : [$group getName]}]
    puts $stream [format "%-8.1f %-56s %-22s %-8s %s (%.1f %.1f)" $move [$inst getName] \
      [[$inst getMaster] getName] $group_name [location_kind $x0 $y0] [microns $x0] [microns $y0]]
  }
  close $stream
  return [list $largest $mean]
}
