# Figures are in database units unless a name says otherwise.
proc dbu {microns} {
  set units [[ord::get_db_block] getDefUnits]
  return [expr {int(round($microns * $units))}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# Centre of the macro's first M4 signal pin, from the bottom of its LEF outline.
proc macro_pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "macro [$master getName] has no M4 signal pin"
}

proc track_grid {layer_name} {
  set block [ord::get_db_block]
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer_name} {
      lassign [$grid getGridPatternY 0] origin count step
      return [list $origin $step]
    }
  }
  error "no track grid on $layer_name"
}

# Lowest (up) or highest (down) macro origin from y whose pins sit on M4 tracks.
proc on_track_y {master y flipped direction} {
  lassign [track_grid M4] origin step
  set offset [macro_pin_offset $master]
  if {$flipped} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  if {$direction eq "up"} {
    set centre [snap_up [expr {$y + $offset}] $origin $step]
  } else {
    set centre [snap_down [expr {$y + $offset}] $origin $step]
  }
  return [expr {$centre - $offset}]
}

# Macro sites, channel and region of every lane of the netlist.
proc lane_geometry {} {
  global bank_sides macro_master macro_halo channel_width
  global region_area loader_strip packer_strip site_width row_height
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_master]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set site [dbu $site_width]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [dbu $macro_halo]
  set channel [dbu $channel_width]
  set pair_width [expr {2 * $width + $channel}]

  # BAND BETWEEN THE PAIRS
  set north_y [on_track_y $master [expr {$core_y1 - $height}] 0 down]
  set south_y [on_track_y $master $core_y0 1 up]
  set band_y0 [expr {$south_y + $height}]
  set band_y1 $north_y
  set band_mid [snap_down [expr {($band_y0 + $band_y1) / 2}] $core_y0 [dbu $row_height]]
  set region_height [expr {$band_y1 - $band_mid}]
  set region_width [dbu [expr {$region_area / [microns $region_height]}]]

  set lanes {}
  foreach entry [pair_sites] {
    lassign $entry lane edge side

    # PAIR
    switch $side {
      west { set west_x $core_x0 }
      east { set west_x [expr {[snap_down [expr {$core_x1 - $width}] $core_x0 $site] - $channel - $width}] }
      centre { set west_x [snap_down [expr {($core_x0 + $core_x1 - $pair_width) / 2}] $core_x0 $site] }
      default { error "pair site $entry: side must be west, east or centre" }
    }
    set east_x [expr {$west_x + $width + $channel}]
    if {$edge eq "north"} {
      set y $north_y
      set orients {MY R0}
      set mouth_y $north_y
      set inward -1
    } else {
      set y $south_y
      set orients {R180 MX}
      set mouth_y [expr {$south_y + $height}]
      set inward 1
    }
    set banks {}
    foreach {bank bank_side} $bank_sides x [list $west_x $east_x] orient $orients {
      dict set banks $bank [list $x $y $orient]
    }

    # CHANNEL AND REGION
    # Box edges go to row boundaries, so that a row cut by a bank edge is
    # wholly inside the fence.
    set row [dbu $row_height]
    set channel_y0 [snap_down $y $core_y0 $row]
    set channel_y1 [snap_up [expr {$y + $height}] $core_y0 $row]
    set channel_box [list [expr {$west_x + $width}] $channel_y0 $east_x $channel_y1]
    set mouth_x [expr {$west_x + $width + $channel / 2}]
    set region_x0 [expr {$mouth_x - $region_width / 2}]
    set region_x0 [expr {max($region_x0, $core_x0 + [dbu $loader_strip])}]
    set region_x0 [expr {min($region_x0, $core_x1 - [dbu $packer_strip] - $region_width)}]
    set region_x0 [snap_down $region_x0 $core_x0 $site]
    set region_x1 [expr {$region_x0 + $region_width}]
    if {$edge eq "north"} {
      set region_box [list $region_x0 $band_mid $region_x1 $channel_y0]
    } else {
      set region_box [list $region_x0 $channel_y1 $region_x1 $band_mid]
    }
    set pair_box [list $west_x $y [expr {$east_x + $width}] [expr {$y + $height}]]
    dict set lanes $lane [dict create edge $edge side $side banks $banks pair $pair_box \
      channel $channel_box region $region_box mouth [list $mouth_x $mouth_y] inward $inward \
      halo $halo]
  }
  return $lanes
}

# Stretches of each die edge that the pins of that edge may use. West and east
# pins take the band between the pairs. North and south pins take the gap
# between pairs that lies nearest the middle of the edge.
proc pin_ranges {lanes} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set halo [dbu $::macro_halo]
  set band_y0 [$die yMin]
  set band_y1 [$die yMax]
  set taken {north {} south {}}
  dict for {lane geometry} $lanes {
    lassign [dict get $geometry pair] pair_x0 pair_y0 pair_x1 pair_y1
    set edge [dict get $geometry edge]
    if {$edge eq "north"} {
      set band_y1 [expr {min($band_y1, $pair_y0 - $halo)}]
    } else {
      set band_y0 [expr {max($band_y0, $pair_y1 + $halo)}]
    }
    dict lappend taken $edge [list [expr {$pair_x0 - $halo}] [expr {$pair_x1 + $halo}]]
  }

  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set ranges [dict create left [list $band_y0 $band_y1] right [list $band_y0 $band_y1]]
  foreach {edge side} {north top south bottom} {
    set gaps {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 [dict get $taken $edge]] {
      lappend gaps [list $x [lindex $span 0]]
      set x [expr {max($x, [lindex $span 1])}]
    }
    lappend gaps [list $x [$die xMax]]
    set best {}
    foreach gap $gaps {
      lassign $gap x0 x1
      if {$x1 - $x0 < $halo} {
        continue
      }
      set distance [expr {abs(($x0 + $x1) / 2 - $middle)}]
      if {[llength $best] == 0 || $distance < [lindex $best 0]} {
        set best [list $distance $x0 $x1]
      }
    }
    if {[llength $best] == 0} {
      error "no gap for pins between the $edge pairs"
    }
    dict set ranges $side [lrange $best 1 2]
  }
  return $ranges
}

# Cuts the capacity of the lower vertical layers over each channel and the
# stretch in front of its mouth, so that the long runs between the bank pins and
# the lane region are routed on M5 and M7 and M3 stays free for the cells there.
proc adjust_channel_layers {lanes} {
  set depth [dbu $::congestion_mouth_depth]
  dict for {lane geometry} $lanes {
    lassign [dict get $geometry channel] x0 y0 x1 y1
    if {[dict get $geometry inward] < 0} {
      set y0 [expr {$y0 - $depth}]
    } else {
      set y1 [expr {$y1 + $depth}]
    }
    set box [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    foreach {layer adjustment} $::channel_layer_adjustment {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
}
