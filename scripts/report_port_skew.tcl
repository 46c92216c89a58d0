# Clock arrival of the port registers against their mean, at one corner, on
# a routed database with its own extraction. The port registers are those
# that a data input reaches or that reach a data output through logic. Each
# one's early and late arrival at its clock pin is compared with the mean of
# the same arrivals over every register of its clock, and the check fails
# where any is further off than SKEW_LIMIT (ps).
source flow/hs/setup.tcl
source $flow_dir/lib/design.tcl

set skew_corner $::env(SKEW_CORNER)
set skew_limit $::env(SKEW_LIMIT)
set skew_report $::env(SKEW_REPORT)
set database [expr {[info exists ::env(SKEW_DATABASE)] ? $::env(SKEW_DATABASE) : "$build_dir/final.odb"}]

# LIBRARIES OF THE CORNER
set liberty_files {}
foreach vt $vt_flavors {
  set vt_name [dict get $vt_names $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${skew_corner}_nldm_*.lib*]] 0]
  }
  lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${skew_corner}_nldm_*.lib*]] 0]
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib
read_libraries

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
extract_parasitics -ext_model_file $rc_rules_file

# PORT REGISTERS
# Traced through logic from each data port, inputs forward and outputs
# backward. Clocks, resets, the scan ports and clock gates are left out.
proc port_registers {direction} {
  set pins {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne $direction || [regexp {^(clk|rst|scan)_} [$port getName]]} {
      continue
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$toward || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen $inst 1
          # A clock gate is clocked ahead of its registers by design.
          if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set pins [string map {\\ {}} [$inst getName]]/CLK 1
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $pins]
}

set names [lsort -unique [concat [port_registers INPUT] [port_registers OUTPUT]]]
if {[llength $names] == 0} {
  error "no port registers found"
}

# ARRIVALS BY CLOCK
set arrivals {}
foreach name $names {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  foreach edge {min max} {
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at $name ($edge): $value"
    }
    dict lappend arrivals "$clock $edge" [list $name $value]
  }
}

# MEAN OF EVERY REGISTER
# The port budgets count from the mean clock arrival over all registers of
# the clock, so the port registers are compared with that mean.
set every {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
  if {[llength $pin] == 0} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  foreach edge {min max} {
    dict lappend every "$clock $edge" [get_property $pin arrival_${edge}_rise]
  }
}

set stream [open $skew_report w]
puts $stream "corner $skew_corner, $database, [llength $names] port registers, limit $skew_limit ps"
set failures 0
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock edge
  set values [lmap row [dict get $arrivals $key] {lindex $row 1}]
  set all [dict get $every $key]
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set worst 0.0
  set worst_name ""
  foreach row [dict get $arrivals $key] {
    lassign $row name value
    set off [expr {$value - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
    if {abs($off) > $skew_limit} {
      incr failures
      puts $stream [format "over  %s %-4s %8.1f ps from the mean  %s" $clock $edge $off $name]
    }
  }
  puts $stream [format "%s %s arrival: %d port registers, mean of %d registers %.1f ps, furthest %+.1f ps at %s" \
                   $clock $edge [llength $values] [llength $all] $mean $worst $worst_name]
}
close $stream

set stream [open $skew_report]
puts [read $stream]
close $stream
if {$failures > 0} {
  puts "FAIL port register skew at $skew_corner: $failures arrivals more than $skew_limit ps from the mean"
  exit 1
}
puts "PASS port register skew at $skew_corner: every arrival within $skew_limit ps of the mean"
