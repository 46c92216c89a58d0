# HALF-WIDTH SRAMS
# Each window bank is two fakeram7_256x32 macros, which have only a typical
# view, read at every corner as the 256 x 64 one was.
set macro_master fakeram7_256x32
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
dict for {corner_name files} $corner_liberty {
  dict set corner_liberty $corner_name [lmap file $files {
    string map [list /fakeram_256x64.lib /$macro_master.lib] $file
  }]
}
set liberty_files [dict get $corner_liberty $corner]

# LANE CORNER
# A bank's two halves face each other across a channel of their own, and the
# two banks stand back to back with their pinless sides together. Two 10 um
# channels keep the corner at release 4.0's 53.44 um.
set bank_columns {u_bank0.u_low channel u_bank0.u_high u_bank1.u_low channel u_bank1.u_high}
set channel_width 10.0

# A half is 154.8 sites wide, so of two halves that stand back to back only
# one can start on the site grid. The floorplan check holds every half to
# its computed site without the grid.
set macro_site_grid 0

# The channel rows are 6 um wide between the 2 um halos, under the 14 um
# that every other row keeps, because two corners of 18 um channels would
# not fit the frozen core. Each keeps a tap cell at both ends, so no cell
# stands more than 6 um from a tap.
set channel_row_min_width 5.0

# SRAM GRID
# Two M5 pairs inside the 8.36 um half, more than a halo from either edge, so
# that the grid of an abutting half does not take them out. The core's M7
# straps at 10.8 um cross some halves with one net only, so each half gets two
# M7 pairs of its own over its M6 straps, tied to the M8 mesh. Each half draws
# the current of a whole 256 x 64 bank on half its width, so the M5 straps are
# twice as wide and the M6 straps twice as dense as over a bank of release
# 4.0 (run r34).
set sram_m5_width 0.216
set sram_m5_pitch 3.6
set sram_m5_offset 2.2
set sram_m6_pitch 2.7
set sram_m7_straps {1.5 4.1 0.9}
set macro_power 0.00582                         ;# watts per half, its abstract's 2.82 mW and the specification's 3 mW

# SLICE PLACEMENT
# The read and write data of a bank are split over the two sides of its
# channel, bits 31:0 on the low half and bits 63:32 on the high half. The
# address and enables, which feed both halves, take the centre column.
set slice_groups {
  rd0_lo   {rd0_q}               channel {west   at    u_bank0.u_low  rd_out  0 32}
  rd0_hi   {rd0_q}               channel {east   at    u_bank0.u_high rd_out 32 32}
  rd1_lo   {rd1_q}               channel {west   at    u_bank1.u_low  rd_out  0 32}
  rd1_hi   {rd1_q}               channel {east   at    u_bank1.u_high rd_out 32 32}
  wr0_dlo  {wr0_data_q}          channel {west   at    u_bank0.u_low  wd_in   0 32}
  wr0_dhi  {wr0_data_q}          channel {east   at    u_bank0.u_high wd_in  32 32}
  wr1_dlo  {wr1_data_q}          channel {west   at    u_bank1.u_low  wd_in   0 32}
  wr1_dhi  {wr1_data_q}          channel {east   at    u_bank1.u_high wd_in  32 32}
  wr0_addr {wr0_addr_q}          channel {centre at    u_bank0.u_low  addr_in}
  wr1_addr {wr1_addr_q}          channel {centre at    u_bank1.u_low  addr_in}
  wr0_en   {wr0_en_q}            channel {centre at    u_bank0.u_low  we_in}
  wr1_en   {wr1_en_q}            channel {centre at    u_bank1.u_low  we_in}
  a_pos_x  {a_pos_x_q}           channel {centre after u_bank0.u_low  wd_in}
  a_pos_y  {a_pos_y_q}           channel {centre after u_bank1.u_low  wd_in}
  a_ctrl   {a_(valid|trip)_q}    channel {centre after u_bank0.u_low  rd_out}
  a_target {a_target_[xy]_q}     region  {}
  r        {r_[a-z0-9_]+_q}      region  {}
  i1       {i1_[a-z0-9_]+_q}     region  {}
  i2       {i2_[a-z0-9_]+_q}     region  {}
  i3       {i3_[a-z0-9_]+_q}     region  {}
  p1       {(p1_[a-z0-9_]+|phase)_q} region {}
  p2       {p2_[a-z0-9_]+_q}     region  {}
  w        {w_[a-z0-9_]+_q}      region  {}
}

# SCAN ENABLE
# The tree of BUFx6f of the four-lane part (flow/l4/settings.tcl).
set scan_enable_buffer BUFx6f_ASAP7_75t_L
