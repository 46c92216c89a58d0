lassign $argv out_dir lanes threads sdc_file effort period
set rtl_files [lrange $argv 6 end]

# The functional SDC takes the core period from this variable (ps).
set ::fxe_core_period $period
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $threads

# LIBRARIES
# The first file sets the time unit (ps), and the SRAM view in ns comes last.
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach library $libraries {
    read_liberty $library
}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform_dir/lef/fakeram_256x64.lef

# CELLS
# Flops without a scan twin and latches are barred, since every register is swapped for
# an SDFH cell after the floorplan. The smallest drive strengths are barred as in the
# platform, because their pins are hard to reach.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Registers keep their names, values and polarity so that the crossing and equivalence
# checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_ring_n}

# DESIGN
read_rtl -top fxe -parameter LANES=$lanes {*}$rtl_files
# Both mode SDCs time scan_en at its port budget when this is set.
set ::fxe_scan_en_timed 1
read_sdc -read_dir /opt/signoff $sdc_file
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates

# SYNTHESIS
file mkdir $out_dir
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries "\n"]
close $channel

# Release 3.0 builds at high effort and at the grade's period, so that the
# loop's cones are mapped and sized for 0.833 ns, SLVT included.
synthesize -effort $effort -stages $out_dir/stages
write_netlist $out_dir/fxe.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

set counts [dict create LVT 0 SLVT 0 other 0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } else {
        dict incr counts other
    }
}
set total [expr [join [dict values $counts] +]]
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set summary [format "cells %d lvt %d slvt %d other %d slvt_share %.1f%% worst_slack %s" \
    $total [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other] $share [worst_slack -max]]
puts $summary
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel

if {$share > 35.0} {
    error "SLVT share of [format %.1f $share]% is over the 35% limit"
}
