source [file dirname [info script]]/../flow/fxe/setup.tcl

set design_file [expr {[info exists ::env(HOLD_DESIGN)] ? $::env(HOLD_DESIGN) : "build/eco2/pnr/final.def"}]
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "build/reports/eco2_analysis/hold_buffers.rpt"}]
set max_outside_ports [expr {[info exists ::env(HOLD_MAX_OUTSIDE_PORTS)] ? $::env(HOLD_MAX_OUTSIDE_PORTS) : ""}]

set hold_pattern {^(eco[0-9]+_)?hold[0-9]+$}
set buffer_masters {^(BUF|HB)}
set inverter_masters {^(INV|CKINV)}
set gate_masters {^ICG}
set scan_pin SI
set cone_limit 4000

# DESIGN
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design_file
}
set block [ord::get_db_block]

# CELL KINDS
proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp $::buffer_masters [master_name $inst]]
}

proc is_gate {inst} {
  return [regexp $::gate_masters [master_name $inst]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_register {inst} {
  if {[is_gate $inst] || [is_macro $inst]} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst io} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $io} {
      lappend result $iterm
    }
  }
  return $result
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Driver of a net as {iterm ITERM}, {port NAME} or {}.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# CLOCK BRANCHES
# The branch of a register is the clock gate or clock port that its clock
# pin reaches back through buffers and inverters.
proc clock_root {net} {
  set trail {}
  set root ""
  for {set step 0} {$step < 200} {incr step} {
    if {[info exists ::root_of([$net getName])]} {
      set root $::root_of([$net getName])
      break
    }
    lappend trail [$net getName]
    set source [net_driver $net]
    if {[llength $source] == 0} {
      set root "undriven"
      break
    }
    if {[lindex $source 0] eq "port"} {
      set root [lindex $source 1]
      break
    }
    set inst [[lindex $source 1] getInst]
    if {[is_gate $inst]} {
      set root [plain [$inst getName]]
      break
    }
    if {![is_buffer $inst] && ![regexp $::inverter_masters [master_name $inst]]} {
      set root "logic [plain [$inst getName]]"
      break
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  foreach name $trail {
    set ::root_of($name) $root
  }
  return $root
}

proc register_root {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return "none"
}

# CHAIN TRACE
# Start of a chain: the first driver in front of it that is not a buffer.
proc chain_start {inst} {
  set inputs [signal_iterms $inst INPUT]
  if {[llength $inputs] == 0} {
    return {}
  }
  set net [[lindex $inputs 0] getNet]
  for {set step 0} {$step < 500} {incr step} {
    set source [net_driver $net]
    if {[llength $source] == 0} {
      return {}
    }
    if {[lindex $source 0] eq "port"} {
      return $source
    }
    set driver_inst [[lindex $source 1] getInst]
    if {![is_buffer $driver_inst]} {
      return $source
    }
    set net [[lindex [signal_iterms $driver_inst INPUT] 0] getNet]
  }
  return {}
}

# Ends of a chain: every pin behind it that is not a buffer input.
proc chain_ends {inst} {
  set ends {}
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $outputs] == 0} {
    return {}
  }
  set queue [list [[lindex $outputs 0] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        foreach output [signal_iterms $load OUTPUT] {
          lappend queue [$output getNet]
        }
      } else {
        lappend ends [list iterm $iterm]
      }
    }
  }
  return $ends
}

# Registers, ports and banks that launch into a pin through logic.
proc launch_points {iterm} {
  set registers {}
  set ports {}
  set queue [list [$iterm getNet]]
  set seen {}
  set visited 0
  while {[llength $queue] > 0 && $visited < $::cone_limit} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr visited
    set source [net_driver $net]
    if {[llength $source] == 0} {
      continue
    }
    if {[lindex $source 0] eq "port"} {
      lappend ports [lindex $source 1]
      continue
    }
    set inst [[lindex $source 1] getInst]
    if {[is_register $inst] || [is_macro $inst]} {
      lappend registers $inst
      continue
    }
    foreach input [signal_iterms $inst INPUT] {
      lappend queue [$input getNet]
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $ports]]
}

proc folded {name} {
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# CLASSIFY
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK"} {
    lappend clock_ports [$bterm getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach bterm [$net getBTerms] {
      lappend clock_ports [$bterm getName]
    }
  }
}
foreach port {clk_core clk_ring} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend clock_ports $port
  }
}

set causes {
  "port paths"
  "scan links"
  "SRAM read registers"
  "SRAM inputs"
  "stage to stage across clock branches"
  "other"
  "untraceable"
}
foreach cause $causes {
  set count($cause) 0
}
set detail [dict create]
set lines {}
set buffers 0

foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr buffers
  set start [chain_start $inst]
  set ends [chain_ends $inst]
  set cause ""
  set note ""
  set start_text "-"
  if {[llength $start] > 0} {
    set start_text [expr {[lindex $start 0] eq "port" ? "port [lindex $start 1]" : [pin_name [lindex $start 1]]}]
  }
  set end_texts {}
  set end_registers {}
  set scan_end 0
  set macro_end 0
  set port_end 0
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      set port_end 1
      lappend end_texts "port [lindex $end 1]"
      continue
    }
    set end_iterm [lindex $end 1]
    set end_inst [$end_iterm getInst]
    lappend end_texts [pin_name $end_iterm]
    if {[is_macro $end_inst]} {
      set macro_end 1
    } elseif {[is_register $end_inst]} {
      if {[[$end_iterm getMTerm] getName] eq $scan_pin} {
        set scan_end 1
      }
      lappend end_registers $end_iterm
    }
  }

  if {[llength $start] == 0 || [llength $ends] == 0} {
    set cause "untraceable"
  } elseif {([lindex $start 0] eq "port" && [lindex $start 1] ni $clock_ports) || $port_end} {
    set cause "port paths"
  } elseif {$scan_end} {
    set cause "scan links"
    set start_inst [[lindex $start 1] getInst]
    set across 0
    foreach end_iterm $end_registers {
      if {[register_root $start_inst] ne [register_root [$end_iterm getInst]]} {
        set across 1
      }
    }
    set note [expr {$across ? "across branches" : "within a branch"}]
  } elseif {[is_macro [[lindex $start 1] getInst]]} {
    set cause "SRAM read registers"
    set note [plain [[[lindex $start 1] getInst] getName]]
  } elseif {$macro_end} {
    set cause "SRAM inputs"
  } elseif {[llength $end_registers] > 0} {
    set start_inst [[lindex $start 1] getInst]
    if {[is_register $start_inst]} {
      set launchers [list $start_inst]
      set path "direct"
    } else {
      lassign [launch_points [lindex $start 1]] launchers ports
      set path "through logic"
    }
    set capture_roots {}
    foreach end_iterm $end_registers {
      lappend capture_roots [register_root [$end_iterm getInst]]
    }
    set other_roots {}
    set same_root 0
    foreach launcher $launchers {
      if {[is_macro $launcher]} {
        continue
      }
      set root [register_root $launcher]
      if {$root ni $capture_roots} {
        lappend other_roots $root
      } else {
        set same_root 1
      }
    }
    if {[llength $other_roots] > 0} {
      set cause "stage to stage across clock branches"
      set pair "[folded [lindex [lsort -unique $other_roots] 0]] to [folded [lindex $capture_roots 0]]"
      # A cone that also holds launchers on the capture branch is counted
      # here, though its shortest path may be the one within the branch.
      if {$same_root} {
        append path ", mixed"
      }
      set note "$path, $pair"
    } else {
      set cause "other"
      set note "$path, within [folded [lindex $capture_roots 0]]"
    }
  } else {
    set cause "other"
    set note "ends at logic"
  }
  incr count($cause)
  dict incr detail "$cause: $note"
  lappend lines [format "%-14s %-38s %-48s %s   %s" [$inst getName] $cause $start_text [join [lrange $end_texts 0 2] " "] $note]
}

# REPORT
set outside_ports [expr {$buffers - $count(port paths) - $count(untraceable)}]
set summary {}
lappend summary "design $design_file"
lappend summary "hold buffers $buffers"
foreach cause $causes {
  lappend summary [format "  %-40s %6d" $cause $count($cause)]
}
lappend summary [format "  %-40s %6d" "outside port paths" $outside_ports]
lappend summary "detail"
foreach key [lsort [dict keys $detail]] {
  lappend summary [format "  %-90s %6d" $key [dict get $detail $key]]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $summary \n]
puts $handle ""
puts $handle [join $lines \n]
close $handle
puts [join $summary \n]

set failed 0
if {$count(untraceable) > 0} {
  puts "FAIL $count(untraceable) hold buffers could not be traced to a start and an end"
  set failed 1
}
if {$max_outside_ports ne "" && $outside_ports > $max_outside_ports} {
  puts "FAIL $outside_ports hold buffers outside port paths, at most $max_outside_ports allowed"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS $buffers hold buffers classified, $outside_ports outside port paths"
