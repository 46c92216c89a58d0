source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl

load_stage 1_floorplan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRIDS
# The banks' supply pins are M4 stripes. Straps on M5 and M6 at the core pitch
# cross every one of them, so no M5 run over a bank is longer than one M6 pitch.
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing $m6_spacing -pitch $sram_m6_pitch -offset $m6_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# A bank narrower than two M7 pitches can miss the core's M7 straps of one
# net, so such a bank gets M7 straps of its own, tied to the M8 mesh.
if {[llength $sram_m7_straps] > 0} {
  lassign $sram_m7_straps spacing pitch offset
  add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M7 M8}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# IR ESTIMATE
# The kit's M8 and M9 carry no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
file mkdir $build_dir/reports
foreach inst [[ord::get_db_block] getInsts] {
  set power [expr {[[$inst getMaster] getName] eq $macro_master ? $macro_power : 0.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build_dir/reports/ir_$net.csv
}

save_stage 2_power
