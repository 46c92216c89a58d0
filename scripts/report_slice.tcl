source [file dirname [info script]]/../flow/fxe/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl

set database $::env(SLICE_DATABASE)
set sites_file [expr {[info exists ::env(SLICE_SITES)] ? $::env(SLICE_SITES) : "$build_dir/slice_sites.tsv"}]
set report_file [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : "$build_dir/reports/slice.rpt"}]

if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
set row_step [dbu $row_height]

# SCRIPTED SITES
set stream [open $sites_file]
gets $stream
set scripted {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] lane group column index name x y
  dict lappend scripted "$lane $group" [list $column $index $name $x $y]
}
close $stream

# GROUPS
set failures 0
set out [open $report_file w]
puts $out [format "%-4s %-8s %6s %6s %9s %8s %9s  %s" lane group sites found max_rows beyond reversed result]
foreach entry [pair_sites] {
  set lane [lindex $entry 0]
  foreach {group field place spec} $slice_groups {
    set matched [llength [slice_group_registers $lane $field]]
    set key "$lane $group"
    set rows [expr {[dict exists $scripted $key] ? [dict get $scripted $key] : {}}]
    set found 0
    set worst 0.0
    set beyond 0
    set reversed 0
    set previous {}
    foreach row [lsort -integer -index 1 $rows] {
      lassign $row column index name x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      incr found
      set location [$inst getLocation]
      set distance [expr {max(abs([lindex $location 0] - $x), abs([lindex $location 1] - $y)) / double($row_step)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $slice_tolerance_rows} {
        incr beyond
      }
      # Neighbouring bits of a column must keep the order of their sites.
      set now [list $column $y [lindex $location 1]]
      if {[llength $previous] > 0 && [lindex $previous 0] eq $column} {
        set scripted_step [expr {$y - [lindex $previous 1]}]
        set placed_step [expr {[lindex $location 1] - [lindex $previous 2]}]
        if {$scripted_step * $placed_step < 0 || $placed_step == 0 && $scripted_step != 0} {
          incr reversed
        }
      }
      set previous $now
    }
    set result pass
    if {$matched == 0} {
      set result "FAIL: matches no register"
    } elseif {[llength $rows] == 0} {
      set result "FAIL: no scripted sites"
    } elseif {$found < [llength $rows]} {
      set result "FAIL: [expr {[llength $rows] - $found}] scripted registers are gone"
    } elseif {$beyond > 0 || $reversed > 0} {
      set result FAIL
    }
    if {$result ne "pass"} {
      incr failures
    }
    puts $out [format "%-4s %-8s %6d %6d %9.1f %8d %9d  %s" $lane $group [llength $rows] $found $worst $beyond $reversed $result]
  }
}
close $out

set stream [open $report_file]
puts [read $stream]
close $stream
if {$failures > 0} {
  error "$failures slice groups fail, see $report_file"
}
puts "slice placement holds: every scripted register within $slice_tolerance_rows rows of its site, in bit order"
