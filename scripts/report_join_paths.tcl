source [file dirname [info script]]/../flow/fxe/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/lanes.tcl

# One corner a session, on the sign-off's own parasitics.
set corner_name $::env(JOIN_CORNER)
set database $::env(JOIN_DATABASE)
set spef_file $::env(JOIN_SPEF)
set liberty_files {}
foreach vt $vt_flavors {
  set vt_name [dict get $vt_names $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner_name}_nldm_*.lib.gz]] 0]
  }
  lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner_name}_nldm_*.lib]] 0]
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib
read_libraries
read_db $database
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# JOINING STAGE
# The read registers of a lane's two banks stand in its two channels, and
# the stage after them joins the two banks' words in the lane region.
proc worst {type args} {
  set path [lindex [find_timing_paths -path_delay $type {*}$args] 0]
  if {$path eq ""} {
    return [list "-" "-"]
  }
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
puts [format "%-6s %-5s %-34s %10s  %s" corner lane check "slack ps" endpoint]
set macros_of_lane [netlist_lanes]
foreach lane [lsort [dict keys $macros_of_lane]] {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set read_registers [get_cells "$prefix.rd*_q*"]
  lassign [worst max -from $read_registers] slack endpoint
  puts [format "%-6s %-5s %-34s %10s  %s" $corner_name $lane "setup from the read registers" $slack $endpoint]
  set bank_inputs {}
  foreach macro [dict get $macros_of_lane $lane] {
    foreach bus {addr_in* wd_in* we_in ce_in} {
      lappend bank_inputs {*}[get_pins [$macro getName]/$bus]
    }
  }
  lassign [worst min -to $bank_inputs] slack endpoint
  puts [format "%-6s %-5s %-34s %10s  %s" $corner_name $lane "hold at the SRAM inputs" $slack $endpoint]
}
