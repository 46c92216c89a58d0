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

# Macro sites, channel and region of every lane in pair_sites.
proc lane_geometry {} {
  global pair_sites bank_sides macro_master macro_halo channel_width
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
  foreach entry $pair_sites {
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

# Stretches of each die edge that the pins of that edge may use.
proc pin_ranges {lanes} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set halo [dbu $::macro_halo]
  set band_y0 [$die yMin]
  set band_y1 [$die yMax]
  set gap_x0 [$die xMin]
  set gap_x1 [$die xMax]
  dict for {lane geometry} $lanes {
    lassign [dict get $geometry pair] pair_x0 pair_y0 pair_x1 pair_y1
    if {[dict get $geometry edge] eq "north"} {
      set band_y1 [expr {min($band_y1, $pair_y0 - $halo)}]
    } else {
      set band_y0 [expr {max($band_y0, $pair_y1 + $halo)}]
    }
    if {[dict get $geometry side] eq "west"} {
      set gap_x0 [expr {max($gap_x0, $pair_x1 + $halo)}]
    } elseif {[dict get $geometry side] eq "east"} {
      set gap_x1 [expr {min($gap_x1, $pair_x0 - $halo)}]
    }
  }
  return [dict create left [list $band_y0 $band_y1] right [list $band_y0 $band_y1] \
    top [list $gap_x0 $gap_x1] bottom [list $gap_x0 $gap_x1]]
}
