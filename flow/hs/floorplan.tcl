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

# RELEASE 1.2 OUTLINE AND PINS
# The die is the DEF's DIEAREA and the core the extent of its rows.
set stream [open $base_def]
set die {}
set rows_box {}
set signal_pins {}
set pin {}
set in_pins 0
set units 1000
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
    set x1 [expr {$x + $count * $step}]
    if {[llength $rows_box] == 0} {
      set rows_box [list $x $y $x1 $y]
    }
    lassign $rows_box bx0 by0 bx1 by1
    set rows_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y)}]]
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
if {[llength $die] == 0 || [llength $rows_box] == 0 || [llength $signal_pins] == 0} {
  error "$base_def: no die, rows or pins"
}
lassign $rows_box cx0 cy0 cx1 cy1
set cy1 [expr {$cy1 + round($row_height * $units)}]

# DIE, ROWS AND TRACKS
initialize_floorplan -site $site_name -die_area [lmap value $die {expr {double($value) / $units}}] \
  -core_area [lmap value [list $cx0 $cy0 $cx1 $cy1] {expr {double($value) / $units}}]
source $tracks_script
align_tracks
set_layer_values
set block [ord::get_db_block]
set core [$block getCoreArea]
set die_box [$block getDieArea]
if {[list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] ne $die ||
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [list $cx0 $cy0 $cx1 $cy1]} {
  error "die or core differ from $base_def"
}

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
# Each signal pin gets the shape, layer and place that it has in release 1.2.
set tech [[ord::get_db] getTech]
set placed 0
foreach pin $signal_pins {
  set name [dict get $pin name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "$base_def has a pin $name that the netlist lacks"
  }
  lassign [dict get $pin shape] layer_name px0 py0 px1 py1
  lassign [dict get $pin origin] px py
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {$px + $px0}] [expr {$py + $py0}] [expr {$px + $px1}] [expr {$py + $py1}]
  $bpin setPlacementStatus PLACED
  incr placed
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
    error "port [$port getName] has no pin in $base_def"
  }
}
puts "pins: $placed taken from $base_def"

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
