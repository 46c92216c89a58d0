source [file dirname [info script]]/setup.tcl
# A layout with an outline of its own names its settings in VIEW_SETUP.
if {[info exists ::env(VIEW_SETUP)] && $::env(VIEW_SETUP) ne ""} {
  source $::env(VIEW_SETUP)
}
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl

set views_dir $::env(VIEWS_DIR)
set report_file $views_dir/work/views_check.txt
set failures {}
set lines {}

# NETLIST
read_libraries
read_verilog $views_dir/fxe.v
link_design $top_module
set block [ord::get_db_block]
set ports [lsort [lmap port [$block getBTerms] {$port getName}]]
lappend lines "netlist: [llength $ports] ports, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# PARASITICS
# Every driver of the netlist must find its net in each corner's file. A few
# adder outputs drive nothing, and their nets have no wire to extract.
foreach corner_name {SS TT FF} {
  read_spef $views_dir/fxe_$corner_name.spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    lappend failures "fxe_$corner_name.spef: no counts in report_parasitic_annotation"
    continue
  }
  set loaded 0
  foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $report] 1] "\n"] 0 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  lappend lines "fxe_$corner_name.spef: $unannotated drivers without parasitics, [expr {$unannotated - $loaded}] of them with no load, $partial in part"
  if {$loaded > 0 || $partial > 0} {
    lappend failures "fxe_$corner_name.spef: $loaded loaded drivers without parasitics, $partial in part"
  }
}

# ABSTRACT
read_lef -library $views_dir/fxe.lef
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} {
  error "fxe.lef: no macro $top_module"
}
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
if {abs([microns $width] - $die_width) > 0.001 || abs([microns $height] - $die_height) > 0.001} {
  lappend failures "fxe.lef: size [microns $width] x [microns $height] differs from the die, $die_width x $die_height"
}
lappend lines "fxe.lef: macro [$master getName], class [$master getType], [microns $width] x [microns $height] um"
set pin_names {}
set edge_counts {}
set layer_counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set edges {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
      if {[$box xMin] == 0} { dict set edges left 1 }
      if {[$box xMax] == $width} { dict set edges right 1 }
      if {[$box yMin] == 0} { dict set edges bottom 1 }
      if {[$box yMax] == $height} { dict set edges top 1 }
    }
  }
  set layers [dict keys $layers]
  if {$type in {POWER GROUND}} {
    lappend lines "fxe.lef: supply pin $name ($type) on [join $layers {, }], [llength [[lindex [$mterm getMPins] 0] getGeometry]] straps"
    if {$layers ne "M9"} {
      lappend failures "fxe.lef: supply pin $name on $layers, not on M9 alone"
    }
    continue
  }
  lappend pin_names $name
  set edges [dict keys $edges]
  if {[llength $edges] != 1} {
    lappend failures "fxe.lef: pin $name touches the edges {$edges}"
    continue
  }
  set expected ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $side
    }
  }
  if {$edges ne $expected} {
    lappend failures "fxe.lef: pin $name on the $edges edge, expected $expected"
  }
  dict incr edge_counts "$edges [join $layers {,}]"
}
dict for {key count} $edge_counts {
  lappend lines "fxe.lef: $count signal pins on the [lindex $key 0] edge, [lindex $key 1]"
}
set missing {}
foreach name $ports {
  if {$name ni $pin_names} {
    lappend missing $name
  }
}
set extra {}
foreach name $pin_names {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $missing] > 0 || [llength $extra] > 0} {
  lappend failures "fxe.lef: ports without a pin {$missing}, pins without a port {$extra}"
}
lappend lines "fxe.lef: [llength $pin_names] signal pins for [llength $ports] ports"
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set blocked [dict keys $blocked]
lappend lines "fxe.lef: blockages on [join $blocked {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $blocked} {
    lappend failures "fxe.lef: $layer is not blocked"
  }
}
if {"M9" in $blocked} {
  lappend failures "fxe.lef: M9 is blocked over the supply pins"
}

# TIMING MODELS AGAINST THE ABSTRACT
# The top binds the abstract and the model of either mode to the instance by
# the cell name, so each model must carry that name and the abstract's pins.
foreach mode_name {func shift} prefix {fxe fxe_shift} {
  foreach corner_name {SS TT FF} {
    set library ${prefix}_$corner_name
    read_liberty $views_dir/$library.lib
    set cell [get_lib_cells -quiet $library/$top_module]
    if {[llength $cell] == 0} {
      lappend failures "$library.lib: no cell $top_module in library $library"
      continue
    }
    set model_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set missing [lmap name $pin_names {expr {$name in $model_pins ? [continue] : $name}}]
    set buses [lsort -unique [lmap name $pin_names {regsub {\[\d+\]$} $name {}}]]
    set extra [lmap name $model_pins {expr {$name in $pin_names || $name in $buses ? [continue] : $name}}]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
      lappend failures "$library.lib: abstract pins without a model pin {$missing}, model pins without an abstract pin {$extra}"
    }
  }
  lappend lines "${prefix}_SS.lib, ${prefix}_TT.lib, ${prefix}_FF.lib ($mode_name): cell $top_module checked against the [llength $pin_names] signal pins of the abstract"
}

# REPORT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] == 0 ? "views: abstract, netlist, parasitics and model pins pass" : "views: [llength $failures] failures"}]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  exit 1
}
