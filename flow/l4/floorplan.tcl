source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl

# NETLIST
read_libraries
read_verilog $netlist_file
link_design $top_module
read_sdc $sdc_file
set_dont_use $dont_use_cells

# RELEASE 1.2 PINS
# Each signal pin's edge is the die edge that its origin lies on.
set stream [open $base_def]
set base_die {}
set signal_pins {}
set pin {}
set in_pins 0
while {[gets $stream line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set base_die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin [dict create name $name special [string match "*SPECIAL*" $line]]
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer px0 py0 px1 py1]} {
    dict set pin shape [list $layer $px0 $py0 $px1 $py1]
  } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status px py orient]} {
    if {![dict get $pin special]} {
      if {$orient ne "N"} {
        error "pin [dict get $pin name] in $base_def is turned ($orient)"
      }
      dict set pin origin [list $px $py]
      lappend signal_pins $pin
    }
  }
}
close $stream
if {[llength $base_die] == 0 || [llength $signal_pins] == 0} {
  error "$base_def: no die or pins"
}

# DIE, ROWS AND TRACKS
initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $core_space
source $tracks_script
align_tracks
set_layer_values
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}] \
  [microns [$core dx]] [microns [$core dy]] [expr {[microns [$core dx]] * [microns [$core dy]]}]]

# MACROS
set macros [lane_macros]
set sites [pair_sites]
if {[llength $macros] != 2 * [llength $sites]} {
  error "[llength $macros] $macro_master instances for [llength $sites] pair sites"
}
puts "pair sites: $sites"
set lanes [lane_geometry]
dict for {lane geometry} $lanes {
  dict for {bank site} [dict get $geometry banks] {
    lassign $site x y orient
    set inst [lane_macro $lane $bank]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# PINS
# The pins of an edge keep release 1.2's order and are spread evenly over the
# stretch that the edge's side may use, each centre on a track of its layer
# and at least two tracks from the next.
proc track_origin_step {layer_name axis} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer_name} {
      if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        lassign [$grid getGridPatternY 0] origin count step
      }
      return [list $origin $step]
    }
  }
  error "no track grid on $layer_name"
}

lassign $base_die base_x0 base_y0 base_x1 base_y1
set by_side {left {} right {} top {} bottom {}}
foreach pin $signal_pins {
  lassign [dict get $pin origin] px py
  set distances [list left [expr {$px - $base_x0}] right [expr {$base_x1 - $px}] \
    bottom [expr {$py - $base_y0}] top [expr {$base_y1 - $py}]]
  set side {}
  foreach {name distance} $distances {
    if {[llength $side] == 0 || $distance < [lindex $side 1]} {
      set side [list $name $distance]
    }
  }
  lassign $side name distance
  dict set pin depth $distance
  dict set pin along [expr {$name in {left right} ? $py : $px}]
  dict lappend by_side $name $pin
}

set ranges [pin_ranges $lanes]
set tech [[ord::get_db] getTech]
set placed 0
dict for {side pins} $by_side {
  if {[llength $pins] == 0} {
    continue
  }
  set pins [lsort -integer -command {apply {{a b} {expr {[dict get $a along] - [dict get $b along]}}}} $pins]
  set layer_name [lindex [dict get [lindex $pins 0] shape] 0]
  lassign [track_origin_step $layer_name [expr {$side in {left right} ? "y" : "x"}]] origin step
  lassign [dict get $ranges $side] low high
  set pitch [expr {double($high - $low) / [llength $pins]}]
  if {$pitch < 2 * $step} {
    error "[llength $pins] pins on the $side edge do not fit [microns [expr {$high - $low}]] um"
  }
  set previous {}
  set index 0
  foreach pin $pins {
    set centre [expr {$low + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($centre - $origin) / double($step)) * $step}]
    if {[llength $previous] > 0 && $along < $previous + 2 * $step} {
      set along [expr {$previous + 2 * $step}]
    }
    set previous $along
    incr index
    set depth [dict get $pin depth]
    switch $side {
      left { set px [expr {[$die xMin] + $depth}]; set py $along }
      right { set px [expr {[$die xMax] - $depth}]; set py $along }
      bottom { set px $along; set py [expr {[$die yMin] + $depth}] }
      top { set px $along; set py [expr {[$die yMax] - $depth}] }
    }
    set name [dict get $pin name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "$base_def has a pin $name that the netlist lacks"
    }
    lassign [dict get $pin shape] layer_name px0 py0 px1 py1
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {$px + $px0}] [expr {$py + $py0}] [expr {$px + $px1}] [expr {$py + $py1}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  puts [format "pins: %d on the %s edge, %.3f um apart from %.3f to %.3f um" [llength $pins] $side \
    [microns $pitch] [microns $low] [microns $high]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
    error "port [$port getName] has no pin in $base_def"
  }
}
puts "pins: $placed placed in release 1.2's order"

# LANE REGIONS
dict for {lane geometry} $lanes {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  foreach key {channel region} {
    odb::dbBox_create $region {*}[dict get $geometry $key]
  }
  odb::dbGroup_create $region lane_$lane
}

save_stage 1_floorplan
