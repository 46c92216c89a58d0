source flow/fxe/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/clock.tcl

set stage [expr {[info exists ::env(BANK_STAGE)] ? $::env(BANK_STAGE) : "8_eco"}]
set report_file [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : "$build_dir/reports/bank_clock.rpt"}]

load_stage $stage $timing_corners
read_constraints_after_tree
set_mode func
read_spef $build_dir/$stage.spef

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_slack {check scene args} {
  set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  return [expr {[get_property $path slack]}]
}

# Clock pins of the registers that start or end a path at a bank's pins.
proc register_clock_pins {pins direction} {
  if {$direction eq "in"} {
    set cells [get_fanin -to $pins -flat -only_cells -startpoints_only]
  } else {
    set cells [get_fanout -from $pins -flat -only_cells -endpoints_only]
  }
  set clock_pins {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# Hold buffers between the launching registers and a bank's inputs.
proc hold_buffers {pins} {
  set count 0
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      incr count
    }
  }
  return $count
}

set stream [open $report_file w]
puts $stream "stage $stage, extracted parasitics, clock arrivals in ps from the clk_core pin"
puts $stream [format "%-6s %-6s %-3s %8s %8s %8s %8s %8s %8s %8s %8s %6s" \
  lane bank corner bank_clk launch early_l capture offset in_setup in_hold read hold_buf]
set totals {}
foreach macro [lane_macros] {
  set name [$macro getName]
  regexp {g_lane.?\[?(\d+)} $name -> lane
  regexp {u_bank(\d)} $name -> bank
  set clock_pin [get_pins $name/clk]
  set input_pins [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
  set output_pins [get_pins $name/rd_out*]
  set launch_pins [register_clock_pins $input_pins in]
  set capture_pins [register_clock_pins $output_pins out]
  set buffers [hold_buffers $input_pins]
  dict incr totals hold_buffers $buffers
  foreach corner $timing_corners {
    set bank_time [clock_arrival $clock_pin clk_core $corner]
    set launch_times [lmap pin $launch_pins { clock_arrival $pin clk_core $corner }]
    set capture_times [lmap pin $capture_pins { clock_arrival $pin clk_core $corner }]
    set launch_mean [mean $launch_times]
    set launch_early [tcl::mathfunc::min {*}$launch_times]
    set capture_mean [mean $capture_times]
    set setup [worst_slack max $corner -to $input_pins]
    set hold [worst_slack min $corner -to $input_pins]
    set read [worst_slack max $corner -through $output_pins]
    puts $stream [format "%-6s %-6s %-3s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6s" \
      $lane $bank $corner $bank_time $launch_mean $launch_early $capture_mean \
      [expr {$bank_time - $launch_mean}] $setup $hold $read [expr {$corner eq "SS" ? $buffers : ""}]]
    foreach {key value} [list in_setup $setup in_hold $hold read $read] {
      if {![dict exists $totals "$corner $key"] || $value < [dict get $totals "$corner $key"]} {
        dict set totals "$corner $key" $value
      }
    }
    dict lappend totals "$corner offset" [expr {$bank_time - $launch_mean}]
  }
}
puts $stream ""
puts $stream "hold buffers at bank inputs: [dict get $totals hold_buffers]"
foreach corner $timing_corners {
  puts $stream [format "%s: offset mean %.1f ps, worst bank input setup %.1f ps, hold %.1f ps, read cycle %.1f ps" \
    $corner [mean [dict get $totals "$corner offset"]] [dict get $totals "$corner in_setup"] \
    [dict get $totals "$corner in_hold"] [dict get $totals "$corner read"]]
}
close $stream
