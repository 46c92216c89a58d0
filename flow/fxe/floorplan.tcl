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

# DIE, ROWS AND TRACKS
initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $core_space
source $tracks_script
align_tracks
set_layer_values
set block [ord::get_db_block]

# MACROS
# Every pair site takes two banks, so a bank count that the sites do not match stops here.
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
set ranges [pin_ranges $lanes]
foreach {pattern edge} $pin_edges {
  lassign [dict get $ranges $edge] low high
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $ports -region "$edge:[microns $low]-[microns $high]"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# LANE REGIONS
# Each lane is fenced to its channel and the region in front of its mouth, and
# other units stay out. Members join in the placement stage.
dict for {lane geometry} $lanes {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  foreach key {channel region} {
    odb::dbBox_create $region {*}[dict get $geometry $key]
  }
  odb::dbGroup_create $region lane_$lane
}

save_stage 1_floorplan
