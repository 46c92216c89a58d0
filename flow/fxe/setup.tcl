# PATHS
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set flow_dir [file normalize [file dirname [info script]]/..]
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/fxe.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/fxe_func.sdc"}]
set top_module fxe

# LIBRARIES
# Every flavor is read, because synthesis mixes them.
set vt_flavors {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# Placement times SS alone. From the clock tree on, setup is repaired at SS and
# hold at FF in one session. The SRAM has only its typical view, read at both.
set corner SS
set timing_corners {SS FF}
set corner_liberty {}
foreach corner_name $timing_corners {
  set files {}
  foreach vt $vt_flavors {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner_name}_nldm_*.lib.gz]] 0]
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner_name}_nldm_220123.lib
  }
  lappend files $platform_dir/lib/NLDM/$macro_master.lib
  dict set corner_liberty $corner_name $files
}
set liberty_files [dict get $corner_liberty $corner]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}   ;# scan and gate cells go in by script, RVT only for taps
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# FLOORPLAN
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_space 2.16                             ;# 8 rows, 40 sites, 45 M4 tracks
set utilization_target 56.0
set utilization_margin 1.0
set outline_frozen 1

set macro_halo 2.0
set macro_site_grid 1                            ;# every bank origin on the site grid
set channel_width 20.0
set min_row_width 14.0
set channel_row_min_width $min_row_width
set tap_master TAPCELL_ASAP7_75t_R
# Fill must match the threshold implant of its neighbours, so every flavor is listed.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat [list $tap_master] $fill_cells]
set tap_distance 25.0

# OUTLINE
# Three pairs and two ring gaps set the width, and the height gives 56% for the
# routed cell area measured at RTL freeze (run r07). The outline is frozen from
# here on and never grows.
set bank_width 16.72
set bank_height 42.0
set bank_count 10
set north_pairs 3
set ring_gap 10.0                               ;# pair to pair, both halos included
set cell_area_estimate 6436.7                   ;# routed, run r07
set tap_area_estimate 90.0
set used_area [expr {$cell_area_estimate + $tap_area_estimate + $bank_count * $bank_width * $bank_height}]
set core_width_target [expr {$north_pairs * (2 * $bank_width + $channel_width) + ($north_pairs - 1) * $ring_gap}]
set core_height_target [expr {$used_area / ($utilization_target / 100.0) / $core_width_target}]
set core_sites [expr {int(ceil($core_width_target / $site_width))}]
set core_rows [expr {int(ceil($core_height_target / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Pair sites by lane count, each in lane order: lane, core edge (north or south),
# and place along it (west, centre or east). The netlist's banks choose the entry.
set pair_layouts {
  4 {{0 north west} {1 north east} {2 south west} {3 south east}}
  5 {{0 north west} {1 north centre} {2 north east} {3 south west} {4 south east}}
}
set bank_columns {u_bank0 channel u_bank1}

# Lane regions sit in front of the channel mouths, a half band high.
set region_area 630.0                             ;# 390 um2 of lane cells at 65% of the rows, halos added
set loader_strip 8.0
set packer_strip 8.0

# PINS
set pin_edges {
  tile_*   left
  result_* right
  ring_*   top
  clk_*    bottom
  rst_*    bottom
  scan_*   bottom
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set layer_adjustment 0.25
set congestion_mouth_depth 10.0
set channel_layer_adjustment {M3 0.5}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.30
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 4.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set sram_m5_offset 2.8                           ;# centres three strap pairs on a bank
set sram_m5_width $m5_width
set sram_m5_pitch $m5_pitch
set sram_m6_pitch $m6_pitch
set sram_m7_straps {}                            ;# spacing, pitch and offset of M7 straps over each bank
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.70
set macro_power 0.003                           ;# watts per SRAM at full load

# SCAN
set plain_flop_pattern {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$}
set scan_flop_format {SDFHx%s_%s}
set scan_enable_port scan_en
set core_chains 8
set scan_chain_clocks {clk_core 8 clk_ring 1}
set scan_ports {clk_core {0 7} clk_ring {8 8}}
set synchronizer_patterns {
  {u_core_reset[./]}
  {u_ring_reset[./]}
  {_sync[./]}
}
set scan_enable_cluster 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set buffer_pattern {^(BUFx|HB)}

# SLICE PLACEMENT
# One row a group, matched by a regular expression after the lane prefix, in
# which LANE stands for the lane number. A channel group stands in the west,
# centre or east column of its lane's channel, with bit i on the row of pin i
# of a bank bus (at) or stacked inward from the last pin of that bus (after).
# Region groups take columns in front of the channel mouth in table order.
# Instance names may carry the escapes of the netlist (g_lane\[0\]).
set lane_prefix {g_lane\\?[\[_]LANE\\?[\]_]*[./]u_lane[./]}
set slice_groups {
  rd0      {rd0_q}               channel {west   at    u_bank0 rd_out}
  rd1      {rd1_q}               channel {east   at    u_bank1 rd_out}
  wr0_data {wr0_data_q}          channel {west   at    u_bank0 wd_in}
  wr1_data {wr1_data_q}          channel {east   at    u_bank1 wd_in}
  wr0_addr {wr0_addr_q}          channel {west   at    u_bank0 addr_in}
  wr1_addr {wr1_addr_q}          channel {east   at    u_bank1 addr_in}
  wr0_en   {wr0_en_q}            channel {west   at    u_bank0 we_in}
  wr1_en   {wr1_en_q}            channel {east   at    u_bank1 we_in}
  a_pos_x  {a_pos_x_q}           channel {centre at    u_bank0 addr_in}
  a_pos_y  {a_pos_y_q}           channel {centre after u_bank0 wd_in}
  a_ctrl   {a_(valid|trip)_q}    channel {centre after u_bank0 rd_out}
  a_target {a_target_[xy]_q}     region  {}
  r        {r_[a-z0-9_]+_q}      region  {}
  i1       {i1_[a-z0-9_]+_q}     region  {}
  i2       {i2_[a-z0-9_]+_q}     region  {}
  i3       {i3_[a-z0-9_]+_q}     region  {}
  p1       {(p1_[a-z0-9_]+|phase)_q} region {}
  p2       {p2_[a-z0-9_]+_q}     region  {}
  w        {w_[a-z0-9_]+_q}      region  {}
}
set channel_column_margin 0.4                   ;# from the halo edge, microns
set region_column_pitch 2.7
set fence_reach 5.0                              ;# um, unnamed cells this near a fence join it
set slice_tolerance_rows 2

# PLACEMENT
set place_density 0.68

# CLOCK TREE
# Clock wires are estimated as M5, where the tree is routed, because the
# platform's single clock value is about 2.7 times the resistance of M5.
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20.0                         ;# ps, the tree and its routing reserve, by hook
set clock_max_slew 50.0                         ;# ps at SS, for 60 ps at TT, by hook
set clock_cluster_size 24
set clock_cluster_diameter 30.0
set gate_balance_threshold 20.0                 ;# ps early at SS
set gate_delay_buffer BUFx2_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set bank_write_lead 45.0                         ;# ps at FF, bank clock ahead of the earliest register launching into it
set bank_read_lead_limit 100.0                   ;# ps at SS, at most this far ahead of the earliest read register
set shift_sdc_file [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/fxe_shift.sdc"}]
set slvt_limit 35.0                             ;# percent of standard cells
set setup_margin 10.0                           ;# ps kept for extraction
set hold_margin 5.0
set slew_margin 15                              ;# percent, for the slews that extraction adds

# GLOBAL AND DETAILED ROUTE
set route_setup_margin 5.0
set route_hold_margin 8.0
set rc_rules_file $platform_dir/rcx_patterns.rules

# ECO
# On the long nets behind the port buffers the flow's extraction reads up to
# 14 ps more hold slack than sign-off does. The registers that the input ports
# reach get a hold uncertainty of their own in the ECO round, so that the
# margin of every other endpoint can stay small.
set eco_hold_margin 5.0
set port_hold_uncertainty 25.0                  ;# ps, the clock's 10 ps and 15 ps for the port nets
# Named edits, each a file flow/fxe/eco/NAME.tcl, sourced in list order after
# the repair and before the incremental route.
set eco_edits {}

# DERIVED PART
# A part that runs these stages with other macros names its settings here,
# and they are read last.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
