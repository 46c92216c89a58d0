set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set mode_name $::env(MODELS_MODE)
set report_file $work_dir/models_check_$mode_name.txt
set corners {SS TT FF}
switch $mode_name {
  func { set prefix fxe }
  shift { set prefix fxe_shift }
  default { error "MODELS_MODE is $mode_name, not func or shift" }
}
set failures {}
set lines {}

# PORTS OF THE NETLIST
set declarations {}
set ports {}
set stream [open $views_dir/fxe.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(wire|[A-Za-z_]+_ASAP7|fakeram)} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    continue
  }
  lappend declarations [string trim $line]
  if {$msb eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
close $stream
set ports [lsort $ports]
lappend lines "netlist: [llength $ports] ports"

# LIBERTY PINS
# Only the models of one mode are read here, since both modes name the cell fxe.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${prefix}_$corner.lib
}
foreach corner $corners {
  set library ${prefix}_$corner
  set cell [get_lib_cells -quiet $library/fxe]
  if {[llength $cell] == 0} {
    lappend failures "$library.lib: no cell fxe in library $library"
    continue
  }
  set pins {}
  set clocks {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    lappend pins $name
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
  }
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "$library.lib: no pin for [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[lsort $clocks] ne {clk_core clk_ring}} {
    lappend failures "$library.lib: clock pins are {$clocks}, expected clk_core and clk_ring"
  }
  set buses [expr {[llength $pins] - [llength $ports] + [llength $missing]}]
  lappend lines "$library.lib: [llength $pins] pins ([expr {[llength $ports] - [llength $missing]}] ports and $buses buses), clock pins [join [lsort $clocks] {, }]"
}

# CLOCK TO OUTPUT
# The block is instanced alone, with no input slew and the loads of the port
# table. The clocks are propagated, because with ideal clocks the timer takes
# the model's clock tree path off every arc. Each output's arrival is then the
# whole clock-to-output delay from the clock pin.
set wrapper $work_dir/models_top_$mode_name.v
set stream [open $wrapper w]
puts $stream "module models_top ([join [lmap line $declarations {lindex [regsub {;$} $line {}] end}] {, }]);"
foreach line $declarations {
  puts $stream "  $line"
}
puts $stream "  fxe u_fxe ([join [lmap line $declarations {set name [lindex [regsub {;$} $line {}] end]; format {.%s(%s)} $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design models_top

set func_period [expr {[info exists ::env(VIEW_CORE_PERIOD)] ? $::env(VIEW_CORE_PERIOD) : 1000}]
create_clock -name clk_core -period [expr {$mode_name eq "shift" ? 10000 : $func_period}] [get_ports clk_core]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_load 10 [get_ports result_*]
set_load 4 [get_ports -filter "direction == output" {tile_* ring_* scan_*}]
set output_clocks {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_name $port]
  set clock [expr {[string match ring_* $name] || $name eq "scan_out\[8\]" ? "clk_ring" : "clk_core"}]
  set_output_delay 0 -clock $clock $port
  dict set output_clocks $name $clock
}

proc arrival {port corner delay} {
  set paths [find_timing_paths -to [get_ports $port] -corner $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set timed 0
set slower {}
dict for {port clock} $output_clocks {
  set late {}
  foreach corner $corners {
    dict set late $corner [arrival $port $corner max]
  }
  if {[dict get $late SS] eq "" || [dict get $late FF] eq ""} {
    continue
  }
  incr timed
  if {[dict get $late FF] >= [dict get $late SS]} {
    lappend slower $port
  }
}
lappend lines "$mode_name clock to output: $timed outputs timed, [llength $slower] no faster at FF than at SS"
if {$timed == 0} {
  lappend failures "$mode_name clock to output: no output is timed"
}
if {[llength $slower] > 0} {
  lappend failures "$mode_name clock to output: FF not below SS at [lrange $slower 0 9]"
}

foreach {clock port} {clk_core result_tvalid clk_core tile_tready clk_ring ring_out_data} {
  set values {}
  foreach corner $corners {
    lappend values [format "%s %.1f/%.1f ps" $corner [arrival $port $corner max] [arrival $port $corner min]]
  }
  lappend lines "$mode_name arc $clock to $port (late/early, [expr {[string match result_* $port] ? 10 : 4}] fF): [join $values {, }]"
}

# REPORT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] == 0 ? "$mode_name models: all three pass" : "$mode_name models: [llength $failures] failures"}]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  exit 1
}
