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

# Macro sites, channels and region of every lane of the netlist. A lane's
# banks and slice channels stand side by side from west to east in the order
# of bank_columns, in which "channel" marks a channel. A bank west of a
# channel has its pins on its east edge, and one east of it on its west edge.
proc lane_geometry {} {
  global bank_columns macro_master macro_halo channel_width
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
  set pair_width 0
  foreach column $bank_columns {
    incr pair_width [expr {$column eq "channel" ? $channel : $width}]
  }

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
      east { set west_x [expr {[snap_down [expr {$core_x1 - $width}] $core_x0 $site] - $pair_width + $width}] }
      centre { set west_x [snap_down [expr {($core_x0 + $core_x1 - $pair_width) / 2}] $core_x0 $site] }
      default { error "pair site $entry: side must be west, east or centre" }
    }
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

    # BANKS AND CHANNELS
    # Box edges go to row boundaries, so that a row cut by a bank edge is
    # wholly inside the fence.
    set row [dbu $row_height]
    set channel_y0 [snap_down $y $core_y0 $row]
    set channel_y1 [snap_up [expr {$y + $height}] $core_y0 $row]
    set banks {}
    set channels {}
    set x $west_x
    set after_channel 0
    foreach column $bank_columns {
      if {$column eq "channel"} {
        lappend channels [dict create box [list $x $channel_y0 [expr {$x + $channel}] $channel_y1] \
          mouth [list [expr {$x + $channel / 2}] $mouth_y]]
        incr x $channel
        set after_channel 1
        continue
      }
      dict set banks $column [list $x $y [lindex $orients $after_channel]]
      incr x $width
      set after_channel 0
    }
    set mouth_x [expr {([lindex [dict get [lindex $channels 0] mouth] 0] + [lindex [dict get [lindex $channels end] mouth] 0]) / 2}]

    # REGION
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
    set pair_box [list $west_x $y [expr {$west_x + $pair_width}] [expr {$y + $height}]]
    set geometry [dict create edge $edge side $side banks $banks pair $pair_box \
      channels $channels region $region_box mouth [list $mouth_x $mouth_y] inward $inward halo $halo]
    if {[llength $channels] == 1} {
      dict set geometry channel [dict get [lindex $channels 0] box]
    }
    dict set lanes $lane $geometry
  }
  return $lanes
}

# Boxes of a lane's slice channels, and the box from the west edge of the
# first to the east edge of the last.
proc channel_boxes {geometry} {
  return [lmap channel [dict get $geometry channels] {dict get $channel box}]
}

proc channel_span {geometry} {
  set boxes [channel_boxes $geometry]
  return [list [lindex $boxes 0 0] [lindex $boxes 0 1] [lindex $boxes end 2] [lindex $boxes end 3]]
}

# The slice channel that a bank's pins face.
proc bank_channel {geometry bank} {
  global macro_master
  lassign [dict get $geometry banks $bank] x y orient
  set width [[[ord::get_db] findMaster $macro_master] getWidth]
  foreach channel [dict get $geometry channels] {
    lassign [dict get $channel box] x0 - x1 -
    if {$x0 == $x + $width || $x1 == $x} {
      return $channel
    }
  }
  error "bank $bank faces no slice channel"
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
    foreach channel [channel_boxes $geometry] {
      lassign $channel x0 y0 x1 y1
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
}
