source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl

# One corner a session. With several corners loaded, the fast model would
# take the slow corner's clock-to-output delays.
set views_dir $::env(VIEWS_DIR)
set corner_name $::env(VIEW_CORNER)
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
read_db $build_dir/final.odb
read_spef $views_dir/fxe_$corner_name.spef

# The view's SDC has no driving cells. A driver on the clock port would add
# its delay to every arc of the model, and the top brings its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# MODEL NAMES
# Each mode has a library of its own, and both keep the cell name fxe, which
# the top's netlist and the abstract give the instance. A top therefore times
# each mode in a session of its own, as it does each corner. Read into one
# session, the library read last takes the instance in every scene.
set mode_name $::env(VIEW_MODE)
# VIEW_CORE_PERIOD is the functional core period of the layout's grade (ps).
set func_period [expr {[info exists ::env(VIEW_CORE_PERIOD)] ? $::env(VIEW_CORE_PERIOD) : 1000}]
switch $mode_name {
  func { set library_name fxe_$corner_name; set core_period $func_period }
  shift { set library_name fxe_shift_$corner_name; set core_period 10000 }
  default { error "VIEW_MODE is $mode_name, not func or shift" }
}

# The port arcs of the two modes come out alike, so the model check cannot
# tell a model written from the other mode's SDC. The core clock's period
# tells the SDCs apart.
set sdc_period [get_property [get_clocks clk_core] period]
if {$sdc_period != $core_period} {
  error "$::env(VIEW_SDC): clk_core has a period of [format %g $sdc_period] ps, not the $core_period ps of the $mode_name mode"
}
set model_file $views_dir/$library_name.lib
write_timing_model -library_name $library_name -cell_name $top_module $model_file

# TREE PATH DERATES
# The model writer puts the SDC's derates into the check arcs but leaves the
# delay arcs and the clock tree paths nominal. A top derates the model's delay
# arcs as it derates any cell, but not its tree paths, so the block's early
# and late derates are applied to those here.
set model_tree_derate {0.95 1.05}                ;# the SDC's cell and net derates
set stream [open $model_file]
set lines [split [read $stream] "\n"]
close $stream
set factor 1.0
set scaled 0
set output {}
foreach line $lines {
  if {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
    set factor [expr {$side eq "min" ? [lindex $model_tree_derate 0] : [lindex $model_tree_derate 1]}]
  } elseif {[regexp {^\s*(timing|pin)\(} $line]} {
    set factor 1.0
  } elseif {$factor != 1.0 && [regexp {^(\s*values\(")([-0-9.eE+,]+)("\);.*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}]
    set line "$head[join $values ,]$tail"
    incr scaled
  }
  lappend output $line
}
if {$scaled != 8} {
  error "$model_file: $scaled clock tree path tables scaled, 8 expected (two clocks, min and max, rise and fall)"
}
set stream [open $model_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
