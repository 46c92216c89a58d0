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

# The driver of a net as an instance, or "" where a port drives it.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock arrivals in a scene at the registers that launch into a bank's inputs
# (direction in) or capture its read data (direction out).
proc bank_register_arrivals {inst clock_pin clock scene direction} {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq $clock_pin || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins "$name/$pin_name"
    }
  }
  if {$direction eq "in"} {
    set cells [get_fanin -to [get_pins $pins] -flat -only_cells -startpoints_only]
  } else {
    set cells [get_fanout -from [get_pins $pins] -flat -only_cells -endpoints_only]
  }
  set times {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  return $times
}

# Each bank's clock buffer moves up the tree, one level at a time, until the
# bank clock pin leads the earliest register that launches into the bank by
# the write lead at FF. Delay cells in front of the bank buffer then take back
# what a level overshot, while the bank leads the earliest read register by
# more than the read limit at SS and the write lead still holds. Returns one
# line a bank.
proc lead_bank_clocks {clock write_lead read_limit master clock_pin delay_cell} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    set launch [tcl::mathfunc::min {*}[bank_register_arrivals $inst $clock_pin $clock FF in]]
    set capture [tcl::mathfunc::min {*}[bank_register_arrivals $inst $clock_pin $clock SS out]]
    set ceiling [expr {$launch - $write_lead}]
    set floor [expr {$capture - $read_limit}]
    set bank_pin [get_pins $name/$clock_pin]
    set buffer [net_driver_inst [[$inst findITerm $clock_pin] getNet]]
    set start [clock_arrival $bank_pin $clock FF]
    set arrival $start

    # LEVELS
    set levels 0
    while {$arrival > $ceiling && $levels < 8} {
      set input [$buffer findITerm A]
      set driver [net_driver_inst [$input getNet]]
      if {$driver eq ""} {
        break
      }
      set parent ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set parent [$iterm getNet]
        }
      }
      if {$parent eq ""} {
        break
      }
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set arrival [clock_arrival $bank_pin $clock FF]
      incr levels
    }

    # DELAY CELLS
    set delays 0
    while {$levels > 0 && [clock_arrival $bank_pin $clock SS] < $floor && $delays < 6} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name bank_delay -net_name bank_delay_net
      estimate_parasitics -placement
      set arrival [clock_arrival $bank_pin $clock FF]
      if {$arrival > $ceiling} {
        set added [net_driver_inst [[$buffer findITerm A] getNet]]
        set upstream [[$added findITerm A] getNet]
        set downstream [[$added findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $added
        odb::dbNet_destroy $downstream
        [$buffer findITerm A] connect $upstream
        estimate_parasitics -placement
        set arrival [clock_arrival $bank_pin $clock FF]
        break
      }
      incr delays
    }
    set arrival_ss [clock_arrival $bank_pin $clock SS]
    lappend lines [format "%s %d levels up, %d delay cells, FF %.1f to %.1f ps (launch %.1f), SS lead on read %.1f ps" \
      $name $levels $delays $start $arrival $launch [expr {$capture - $arrival_ss}]]
  }
  return $lines
}
