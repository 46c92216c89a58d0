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

# RELEASE 4.0 PINS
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
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $base_die} {
  error "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from $base_def ($base_die)"
}
puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2), as release 4.0" \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}] \
  [microns [$core dx]] [microns [$core dy]] [expr {[microns [$core dx]] * [microns [$core dy]]}]]

# MACROS
set lanes [lane_geometry]
set placed_macros 0
dict for {lane geometry} $lanes {
  dict for {bank site} [dict get $geometry banks] {
    lassign $site x y orient
    set inst [lane_macro $lane $bank]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed_macros
  }
}
if {$placed_macros != [llength [lane_macros]]} {
  error "$placed_macros of [llength [lane_macros]] $macro_master instances placed"
}
dict for {lane geometry} $lanes {
  puts "lane $lane: [dict get $geometry banks]"
  puts "lane $lane channels: [lmap box [channel_boxes $geometry] {lmap value $box {microns $value}}]"
}

# ROWS AND TAPS
# Rows in the slice channels are kept down to channel_row_min_width, and the
# floorplan check holds every narrower row to a channel.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min_width

# PINS
set tech [[ord::get_db] getTech]
foreach pin $signal_pins {
  set name [dict get $pin name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "$base_def has a pin $name that the netlist lacks"
  }
  lassign [dict get $pin origin] px py
  lassign [dict get $pin shape] layer_name px0 py0 px1 py1
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {$px + $px0}] [expr {$py + $py0}] [expr {$px + $px1}] [expr {$py + $py1}]
  $bpin setPlacementStatus PLACED
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
    error "port [$port getName] has no pin in $base_def"
  }
}
puts "pins: [llength $signal_pins] placed as in release 4.0"

# LANE REGIONS
dict for {lane geometry} $lanes {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  foreach box [concat [channel_boxes $geometry] [list [dict get $geometry region]]] {
    odb::dbBox_create $region {*}$box
  }
  odb::dbGroup_create $region lane_$lane
}

save_stage 1_floorplan
