set work_dir $::env(MODEL_CHECK_DIR)
set report_file $::env(MODEL_CHECK_REPORT)
set model_dir $::env(MODEL_DIR)
set views_dir $::env(VIEWS_DIR)
set commit [expr {[info exists ::env(MODEL_CHECK_COMMIT)] && $::env(MODEL_CHECK_COMMIT) ne "" ? $::env(MODEL_CHECK_COMMIT) : "unknown"}]
set modes {func shift}
set corners {SS TT FF}
set views {model flat nominal}

# The top closes hold at the block's ports against a hold uncertainty of
# 10 ps. A model error may take half of that, as much as the hold margin that
# the block kept in its own repair. An error in a latency is skew between the
# top's registers and the block's, so the same bound holds for it. Shift mode
# has the same hold uncertainty, so the bound serves both modes.
set tolerance 5.0                               ;# ps

# The views of releases 2.1 to 5.1 time scan_en, an input alone.
set scan_en_timed [expr {[info exists ::env(VIEW_SCAN_EN_TIMED)] && $::env(VIEW_SCAN_EN_TIMED) eq "1"}]
set rows {}
foreach group {tile result ring scan} {
  foreach check {input_setup input_hold output_setup output_hold} {
    lappend rows [list $group $check]
  }
}
if {$scan_en_timed} {
  lappend rows {scan_en input_setup} {scan_en input_hold}
}
foreach clock {clk_core clk_ring} {
  lappend rows [list $clock min] [list $clock max]
}

# FIGURES OF EACH SESSION
set failures {}
set values {}
foreach mode $modes {
  foreach corner $corners {
    foreach view $views {
      set file $work_dir/${mode}_${corner}_$view.txt
      if {![file exists $file]} {
        lappend failures "$mode $corner: the $view session did not run (no $file)"
        continue
      }
      set stream [open $file]
      while {[gets $stream line] >= 0} {
        if {[catch {lassign $line kind name check}] || $kind ni {worst port latency}} {
          lappend failures "$file: unread line '$line'"
          continue
        }
        switch $kind {
          port { dict set values $mode,$corner $view port $name $check [lindex $line 3] [lindex $line 4] }
          default { dict set values $mode,$corner $view figure $name $check [lrange $line 3 end] }
        }
      }
      close $stream
    }
  }
}

# COMPARISON
# The worst slack of each group and check, the largest difference at any of
# its ports, and the clock latencies, for each mode and corner.
proc figure {case view row} {
  global values
  if {![dict exists $values $case $view figure {*}$row]} {
    return {}
  }
  return [dict get $values $case $view figure {*}$row]
}

set lines {}
lappend lines "Models against flat timing of the netlist at a top"
lappend lines "models $model_dir, netlist and parasitics $views_dir, commit $commit"
lappend lines "difference = model - flat, in ps, with a tolerance of $tolerance ps on the group's worst slack and at every port"
lappend lines "slacks count from the edge at the top's clock port, so they are not the sign-off's port slacks"
set func_period [expr {[info exists ::env(VIEW_CORE_PERIOD)] ? $::env(VIEW_CORE_PERIOD) : 1000}]
if {$scan_en_timed} {
  lappend lines "func: fxe_CORNER.lib, clk_core at $func_period ps; shift: fxe_shift_CORNER.lib, clk_core at 10000 ps"
  lappend lines "scan_en: timed in both modes on clk_core at the core scan budget, its paths into chain 8 not compared"
} else {
  lappend lines "func: fxe_CORNER.lib, clk_core at $func_period ps, scan_en 0; shift: fxe_shift_CORNER.lib, clk_core at 10000 ps, scan_en 1"
}
lappend lines "nominal: the netlist without the block's derates, not judged"
lappend lines [expr {$scan_en_timed ? "not compared: the resets, which the block bounds by a maximum delay" \
  : "not compared: the resets, which the block bounds by a maximum delay, and scan_en, held constant in each mode"}]
set largest_lines {}
foreach mode $modes {
  foreach corner $corners {
    set case $mode,$corner
    lappend lines ""
    lappend lines [format "%-5s %-6s %-9s %-13s %9s %9s %11s %10s  %s" mode corner group check model flat difference nominal "largest at a port"]
    set largest {}
    foreach row $rows {
      lassign $row name check
      set check_name [expr {[string match clk_* $name] ? "latency $check" : [string map {_ " "} $check]}]
      set label "$mode $corner $name $check_name"
      set model [lindex [figure $case model $row] 0]
      set flat [lindex [figure $case flat $row] 0]
      set nominal [lindex [figure $case nominal $row] 0]
      foreach view $views {
        if {[dict exists $values $case $view] && ![string is double -strict [lindex [figure $case $view $row] 0]]} {
          lappend failures "$label: no path in the $view session"
        }
      }

      # Every port of the group
      set port_difference ""
      set port_name ""
      if {[dict exists $values $case model] && [dict exists $values $case flat]
          && ![string match clk_* $name]} {
        set model_ports [expr {[dict exists $values $case model port {*}$row] ? [dict get $values $case model port {*}$row] : {}}]
        set flat_ports [expr {[dict exists $values $case flat port {*}$row] ? [dict get $values $case flat port {*}$row] : {}}]
        foreach port [lsort -unique [concat [dict keys $model_ports] [dict keys $flat_ports]]] {
          set model_slack [expr {[dict exists $model_ports $port] ? [dict get $model_ports $port] : ""}]
          set flat_slack [expr {[dict exists $flat_ports $port] ? [dict get $flat_ports $port] : ""}]
          if {![string is double -strict $model_slack] || ![string is double -strict $flat_slack]} {
            lappend failures "$label: no slack at $port (model '$model_slack', flat '$flat_slack')"
            continue
          }
          set difference [expr {$model_slack - $flat_slack}]
          if {$port_difference eq "" || abs($difference) > abs($port_difference)} {
            set port_difference $difference
            set port_name $port
            set port_slacks [list $model_slack $flat_slack]
          }
        }
      }

      set difference ""
      set verdict ""
      if {[string is double -strict $model] && [string is double -strict $flat]} {
        set difference [expr {$model - $flat}]
        set worst [expr {$port_difference ne "" && abs($port_difference) > abs($difference) ? $port_difference : $difference}]
        if {$largest eq "" || abs($worst) > abs([lindex $largest 0])} {
          set largest [list $worst "$name $check_name"]
        }
        if {abs($worst) > $tolerance} {
          set verdict FAIL
          lassign [figure $case flat $row] flat_slack start end
          if {[string match clk_* $name]} {
            set failure [format "%s: model %.2f, flat %.2f, difference %+.2f ps (flat sink %s)" \
              $label $model $flat $difference $start]
          } else {
            set failure [format "%s: worst slack model %.2f, flat %.2f, difference %+.2f ps (flat path %s to %s)" \
              $label $model $flat $difference $start $end]
            if {abs($port_difference) > abs($difference)} {
              append failure [format ", %+.2f ps at %s (model %.2f, flat %.2f)" $port_difference $port_name {*}$port_slacks]
            }
          }
          lappend failures $failure
        }
        set difference [format %+.2f $difference]
      }
      set at_port [expr {$port_difference eq "" ? "" : [format "%+.2f %s" $port_difference $port_name]}]
      lappend lines [string trimright [format "%-5s %-6s %-9s %-13s %9s %9s %11s %10s  %-24s %s" \
        $mode $corner $name $check_name $model $flat $difference $nominal $at_port $verdict]]
    }
    if {$largest ne ""} {
      lappend largest_lines [format "%s %s: largest difference %+.2f ps (%s)" $mode $corner {*}$largest]
    } else {
      lappend largest_lines "$mode $corner: no difference measured"
    }
  }
}

# REPORT
lappend lines ""
lappend lines {*}$largest_lines
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] == 0 \
  ? "model check: PASS, [llength $rows] figures and their ports in each of [llength $modes] modes at each of [llength $corners] corners within $tolerance ps" \
  : "model check: FAIL, [llength $failures] failures"}]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  exit 1
}
