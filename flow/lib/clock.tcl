# Latency of a clock's rising edge at a pin in one scene, midway between the
# early and the late arrival, or "" where the clock does not reach it.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Register clock pins behind a clock gate, through the buffers of its subtree.
proc gated_registers {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set pins {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# The tree builder balances the subtree behind a clock gate against the rest
# only coarsely. A gate whose registers arrive earlier than the mean of the
# clock by more than the threshold gets one delay buffer on its clock pin.
proc balance_clock_gates {clock scene threshold cell} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set delayed {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set times {}
    foreach pin [gated_registers $gate] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$offset < -$threshold} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name gate_delay -net_name gate_delay_net
      lappend delayed [format "%s %.1f" [$gate getName] $offset]
    }
  }
  return $delayed
}
