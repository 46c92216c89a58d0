# CLOCKS
# The functional core period is 1000 ps. The 1.2 GHz grade sets
# ::fxe_core_period to 833 before this file is read; every other release
# reads it unset.
if {[info exists ::fxe_core_period]} {
    set core_period $::fxe_core_period
} else {
    set core_period 1000
}
set ring_period 20000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 400 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their access time carries 10% each
# way. The pattern takes the 256 x 64 macro and the half-width one alike.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Releases 2.1 to 5.1 set ::fxe_scan_en_timed to 1 before this file is read,
# and scan_en is then timed at its port budget. Releases 1.0 to 1.2 read it
# unset and hold the port constant.
set scan_en_timed [expr {[info exists ::fxe_scan_en_timed] && $::fxe_scan_en_timed}]
if {!$scan_en_timed} {
    # Functional mode holds the scan muxes and clock gate test pins off.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports tile_tready]
set_load 10 [get_ports {result_tvalid result_tdata[*] result_tlast result_tuser[*]}]
set_load 4 [get_ports {ring_out_data ring_out_shift ring_out_update}]
set_load 4 [get_ports {scan_out[*]}]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Tile stream, west edge
set tile_inputs [get_ports {tile_tvalid tile_tdata[*] tile_tlast tile_tuser[*]}]
set_input_delay {*}$core_clock -max 400 $tile_inputs
set_input_delay {*}$core_clock -min 0 $tile_inputs
set_output_delay {*}$core_clock -max 400 [get_ports tile_tready]
set_output_delay {*}$core_clock -min 0 [get_ports tile_tready]

# Result stream, east edge
set result_outputs [get_ports {result_tvalid result_tdata[*] result_tlast result_tuser[*]}]
set_input_delay {*}$core_clock -max 450 [get_ports result_tready]
set_input_delay {*}$core_clock -min 0 [get_ports result_tready]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Core scan chains, south edge
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RING CLOCK PORTS
set ring_clock [at_mean_arrival clk_ring]

# Configuration ring, north edge
set ring_inputs [get_ports {ring_in_data ring_in_shift ring_in_update}]
set ring_outputs [get_ports {ring_out_data ring_out_shift ring_out_update}]
set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Ring scan chain, south edge
set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# RESETS
# Each reset is asserted asynchronously and enters only its own two-flop synchronizer.
# The raw wire is bounded to 1000 ps, one functional core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold has no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# The configuration toggle enters a core synchronizer, and the shadow registers that it
# qualifies are copied two core cycles after the toggle is first sampled. Bounding both to
# 1000 ps keeps the copy coherent.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them is not checked.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The core request level enters a ring synchronizer and is held until the ring answers.
# It is bounded to 1000 ps like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so hold between them is not checked.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# SCAN ENABLE INTO THE RING CHAIN
if {$scan_en_timed} {
    # scan_en also reaches the SE pins of chain 8, on clk_ring. Behind the core
    # scan budget outside the block the crossing bound above leaves no room, so
    # this crossing is bounded to one ring period, the time of the ring scan ports.
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
}
