# TARGET_SETUP names the flow settings of a layout with an outline of its own.
if {[info exists ::env(TARGET_SETUP)] && $::env(TARGET_SETUP) ne ""} {
  source $::env(TARGET_SETUP)
} else {
  source [file dirname [info script]]/../flow/fxe/setup.tcl
}
source $flow_dir/lib/geometry.tcl

set layout $::env(TARGET_LAYOUT)
set lanes $::env(LANES)
set routed [expr {[info exists ::env(TARGET_ROUTED)] && $::env(TARGET_ROUTED) eq "1"}]

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

set failures 0
proc result {name ok detail} {
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# CELL CENSUS
# Taps count as used area, fill and decap cells do not.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set rvt_cells {}
set srams 0
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      if {$name eq $macro_master} {
        incr srams
      } else {
        lappend other_macros $name
      }
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr logic_cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
      } elseif {[string match *_ASAP7_75t_R $name]} {
        lappend rvt_cells $name
      }
    }
  }
}
set square_micron [expr {double([$block getDefUnits]) * [$block getDefUnits]}]

# UTILIZATION
# The outline is derived from 56% and frozen, so utilization can only drift
# with the cells that later steps add or remove. The margin is the one the
# floorplan settings allow.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_detail [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
  $utilization [expr {$cell_area / $square_micron}] [expr {$tap_area / $square_micron}] \
  [expr {$macro_area / $square_micron}] [expr {$core_area / $square_micron}]]
if {[info exists ::env(TARGET_OUTLINE)] && $::env(TARGET_OUTLINE) ne ""} {
  # A later layout inside a frozen outline is held to that layout's die and
  # core, and its utilization falls with its cell area, so it is reported.
  set reference $::env(TARGET_OUTLINE)
  set channel [open $reference]
  set text [read $channel]
  close $channel
  if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text - reference_units] ||
      ![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text - die_x0 die_y0 die_x1 die_y1]} {
    error "no units or die area in $reference"
  }
  set scale [expr {double([$block getDefUnits]) / $reference_units}]
  set row_boxes {}
  foreach {- x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    lappend row_boxes [list $x $y [expr {$x + $count * $step}]]
  }
  if {[llength $row_boxes] == 0} {
    error "no rows in $reference"
  }
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes { lindex $box 0 }]]
  set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes { lindex $box 1 }]]
  set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes { lindex $box 2 }]]
  set core_y1 [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { lindex $box 1 }]] + $site_height / $scale}]
  set die [$block getDieArea]
  set expected_die [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr {round($value * $scale)} }]
  set expected_core [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { expr {round($value * $scale)} }]
  set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set actual_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  result outline [expr {$actual_die eq $expected_die && $actual_core eq $expected_core}] \
    "die [lmap value $actual_die { microns $value }] and core [lmap value $actual_core { microns $value }] um,\
 $reference has die [lmap value $expected_die { microns $value }] and core [lmap value $expected_core { microns $value }]"
  puts [format "INFO %-16s %s, not held to %.1f%%" utilization $utilization_detail $utilization_target]
} elseif {[info exists ::env(TARGET_SETUP)] && $::env(TARGET_SETUP) ne ""} {
  # An outline of its own is held to the frozen figures of its settings, and
  # its utilization is reported, since the die's ceiling may raise it.
  set space [dbu $core_space]
  set expected_core [list $space $space [expr {$space + [dbu $core_width]}] [expr {$space + [dbu $core_height]}]]
  set expected_die [list 0 0 [expr {2 * $space + [dbu $core_width]}] [expr {2 * $space + [dbu $core_height]}]]
  set die [$block getDieArea]
  set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set actual_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  result outline [expr {$actual_die eq $expected_die && $actual_core eq $expected_core && $outline_frozen}] \
    [format "die %s (%.1f um2) and core %s um, frozen at die %s and core %s um%s" \
      [lmap value $actual_die { microns $value }] $die_area [lmap value $actual_core { microns $value }] \
      [lmap value $expected_die { microns $value }] [lmap value $expected_core { microns $value }] \
      [expr {$outline_frozen ? "" : ", but the settings do not freeze it yet"}]]
  puts [format "INFO %-16s %s, sized for %.1f%%" utilization $utilization_detail $utilization_target]
} else {
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "%s, target %.1f%% within %.1f point" $utilization_detail $utilization_target $utilization_margin]
}

# ASPECT RATIO
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result aspect_ratio [expr {$aspect >= 1.0 && $aspect <= 1.5}] \
  [format "%.3f (core %.2f x %.2f um), allowed 1.0 to 1.5" $aspect $width $height]

# THRESHOLD VOLTAGE MIX
set share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
result slvt_share [expr {$logic_cells > 0 && $share <= 35.0}] \
  [format "%.1f%% (%d of %d cells, taps and fill aside), at most 35%%" $share $slvt_cells $logic_cells]
set rvt_masters [lsort -unique $rvt_cells]
result rvt_cells [expr {[llength $rvt_cells] == 0}] \
  [string trim "[llength $rvt_cells] RVT cells besides taps and fill [lrange $rvt_masters 0 4]"]

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set wired_nets 0
set high_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_shapes
    }
  }
}
set high_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
# A placed layout has no signal wires, and only its pins can be judged. A
# layout named as routed must have them.
if {$wired_nets == 0} {
  result routing_layers [expr {!$routed && $high_pins == 0}] \
    "no signal wires in this layout[expr {$routed ? ", which should be routed" : " (placed only, wires not checked)"}], $high_pins pin shapes above $top_signal_layer"
} else {
  result routing_layers [expr {$high_shapes == 0 && $high_pins == 0}] \
    "$wired_nets routed signal nets, $high_shapes wire and via shapes and $high_pins pin shapes above $top_signal_layer"
}

# SRAMS
set banks_per_lane [llength [lsearch -all -not -exact $bank_columns channel]]
result sram_count [expr {$srams == $banks_per_lane * $lanes && [llength $other_macros] == 0}] \
  [string trim "$srams $macro_master for $lanes lanes, [llength $other_macros] other macros [lrange $other_macros 0 2]"]

if {$failures > 0} {
  error "$failures targets fail"
}
