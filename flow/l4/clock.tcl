source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/lanes.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl

# Tree levels above each gate and tree buffers behind it, the registers it
# clocks and the offset of their mean arrival at SS from their neighbours.
proc write_gate_report {file} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set offsets [gate_offsets clk_core SS $gates]
  set stream [open $file w]
  puts $stream [format "%-56s %6s %8s %9s %10s" gate levels buffers registers offset_ps]
  foreach gate $gates {
    set levels 0
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0 && $levels < 32} {
      set driver [net_driver_inst $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
      incr levels
    }
    set buffers 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [$inst findITerm Y] ne "NULL" && [$inst findITerm A] ne "NULL"} {
            incr buffers
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    set name [$gate getName]
    puts $stream [format "%-56s %6d %8d %9d %10s" $name $levels $buffers [llength [gated_registers $gate]] \
      [expr {[dict exists $offsets $name] ? [format %.1f [dict get $offsets $name]] : "-"}]]
  }
  close $stream
}

# Mean of a list of numbers, or "" for none.
proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers behind a clock gate, as database instances.
proc gate_register_insts {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[$inst findITerm Y] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock pins of the registers that exchange data with a gate's registers:
# those that launch into them and those that they launch into.
proc gate_neighbours {gate} {
  set own {}
  set outputs {}
  set inputs {}
  foreach inst [gate_register_insts $gate] {
    dict set own [string map {\\ {}} [$inst getName]] 1
    lappend outputs "[$inst getName]/QN"
    lappend inputs "[$inst getName]/D"
  }
  set cells [concat \
    [get_fanout -from [get_pins $outputs] -flat -only_cells -endpoints_only] \
    [get_fanin -to [get_pins $inputs] -flat -only_cells -startpoints_only]]
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $own $name] || [get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Offset of each gate's registers from their neighbours at one scene, by gate
# name. The neighbours of a gate are found once and kept.
proc gate_offsets {clock scene gates} {
  global gate_neighbour_pins gate_own_pins
  set offsets {}
  foreach gate $gates {
    set name [$gate getName]
    if {![info exists gate_neighbour_pins($name)]} {
      set gate_neighbour_pins($name) [gate_neighbours $gate]
      set gate_own_pins($name) [lmap inst [gate_register_insts $gate] {get_pins "[$inst getName]/CLK"}]
    }
    set own {}
    foreach pin $gate_own_pins($name) {
      set time [clock_arrival $pin $clock $scene]
      if {$time ne ""} {
        lappend own $time
      }
    }
    set others {}
    foreach pin $gate_neighbour_pins($name) {
      set time [clock_arrival $pin $clock $scene]
      if {$time ne ""} {
        lappend others $time
      }
    }
    if {[llength $own] > 0 && [llength $others] > 0} {
      dict set offsets $name [expr {[mean $own] - [mean $others]}]
    }
  }
  return $offsets
}

# Bank clock leads: at FF on the earliest launching register, at SS on the
# earliest read register.
proc bank_leads {inst clock_pin clock} {
  set launch [tcl::mathfunc::min {*}[bank_register_arrivals $inst $clock_pin $clock FF in]]
  set capture [tcl::mathfunc::min {*}[bank_register_arrivals $inst $clock_pin $clock SS out]]
  set pin [get_pins [$inst getName]/$clock_pin]
  return [list [expr {$launch - [clock_arrival $pin $clock FF]}] [expr {$capture - [clock_arrival $pin $clock SS]}]]
}

# Clock gate of the registers that capture a bank's read data, or "".
proc bank_read_gate {inst} {
  set block [ord::get_db_block]
  foreach {group field place spec} $::slice_groups {
    lassign $spec column mode bank bus
    if {$place ne "channel" || $bus ne "rd_out"} {
      continue
    }
    dict for {lane banks} [netlist_lanes] {
      if {[lane_macro $lane $bank] ne $inst} {
        continue
      }
      set registers [slice_group_registers $lane $field]
      if {[llength $registers] == 0} {
        return ""
      }
      set branch [clock_branch [lindex $registers 0]]
      set gate [$block findInst $branch]
      return [expr {$gate eq "NULL" ? "" : $gate}]
    }
  }
  return ""
}

# Brings each bank back within the write lead and the read limit, and
# returns one line for each bank that it changed.
proc trim_bank_clocks {clock write_lead read_limit master clock_pin masters} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [bank_leads $inst $clock_pin $clock] write read
    if {$read <= $read_limit && $write >= $write_lead} {
      continue
    }
    set buffer [net_driver_inst [[$inst findITerm $clock_pin] getNet]]
    set original [[$buffer getMaster] getName]
    set start $read
    set kept $original

    # A bank that the leads of other banks left short of the write lead gets
    # a stronger buffer.
    if {$write < $write_lead} {
      foreach candidate $::bank_strong_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        estimate_parasitics -placement
        lassign [bank_leads $inst $clock_pin $clock] write read
        set kept $candidate
        if {$write >= $write_lead} {
          break
        }
      }
      set masters {}
    }
    foreach candidate $masters {
      $buffer swapMaster [[ord::get_db] findMaster $candidate]
      estimate_parasitics -placement
      lassign [bank_leads $inst $clock_pin $clock] write read
      if {$write < $write_lead} {
        break
      }
      set kept $candidate
      if {$read <= $read_limit} {
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
    estimate_parasitics -placement
    lassign [bank_leads $inst $clock_pin $clock] write read

    # With no room left under the write lead, the gate of the bank's read
    # registers is made stronger, which brings them in by a few picoseconds a
    # step.
    set read_gate [bank_read_gate $inst]
    if {$read > $read_limit && $read_gate ne ""} {
      set gate_start [[$read_gate getMaster] getName]
      foreach candidate $::gate_sizes {
        if {[lsearch $::gate_sizes $candidate] <= [lsearch $::gate_sizes $gate_start]} {
          continue
        }
        $read_gate swapMaster [[ord::get_db] findMaster $candidate]
        estimate_parasitics -placement
        lassign [bank_leads $inst $clock_pin $clock] write read
        if {$read <= $read_limit} {
          break
        }
      }
      append kept ", read gate [[$read_gate getMaster] getName]"
    }
    lappend lines [format "%s %s to %s, SS lead on read %.1f to %.1f ps, FF write lead %.1f ps" \
      [$inst getName] $original $kept $start $read $write]
  }
  return $lines
}

# Takes out the delay cell that drives a clock pin and joins the pin to the
# cell's input net.
proc remove_delay_cell {pin} {
  set added [net_driver_inst [$pin getNet]]
  set upstream [[$added findITerm A] getNet]
  set downstream [[$added findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $added
  odb::dbNet_destroy $downstream
  $pin connect $upstream
}

# A late gated subtree gets a stronger gate and then has its gate's clock pin
# moved up the tree, one level at a time, and an early one gets delay buffers
# in front of the gate, until its registers lie within the threshold of their
# neighbours. Returns one line for each gate that changed.
proc balance_gated_subtrees {clock scene threshold max_levels cell {only {}}} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        ([llength $only] == 0 || [$inst getName] in $only)} {
      lappend gates $inst
    }
  }
  set lines {}
  set offsets [gate_offsets $clock $scene $gates]
  foreach gate $gates {
    set name [$gate getName]
    if {![dict exists $offsets $name]} {
      continue
    }
    set start [dict get $offsets $name]
    set offset $start

    # A stronger gate brings a late subtree in by a few picoseconds a step,
    # and one level up the tree by some 25 ps.
    set best [list [expr {abs($offset)}] [[$gate getMaster] getName] $offset]
    if {$offset > $threshold} {
      foreach candidate $::gate_sizes {
        $gate swapMaster [[ord::get_db] findMaster $candidate]
        estimate_parasitics -placement
        set sized [dict get [gate_offsets $clock $scene [list $gate]] $name]
        if {abs($sized) < [lindex $best 0]} {
          set best [list [expr {abs($sized)}] $candidate $sized]
        }
        if {$sized <= $threshold} {
          break
        }
      }
      $gate swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      estimate_parasitics -placement
      set offset [lindex $best 2]
    }
    set levels 0
    while {$offset > $threshold && $levels < $max_levels} {
      set input [$gate findITerm CLK]
      set driver [net_driver_inst [$input getNet]]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set offset [dict get [gate_offsets $clock $scene [list $gate]] $name]
      incr levels
    }

    # A delay cell that leaves the subtree further off than before is taken
    # out again.
    set delays 0
    while {$offset < -$threshold && $delays < 4} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
        -buffer_name gate_delay -net_name gate_delay_net
      estimate_parasitics -placement
      set delayed [dict get [gate_offsets $clock $scene [list $gate]] $name]
      if {abs($delayed) >= abs($offset)} {
        remove_delay_cell [$gate findITerm CLK]
        estimate_parasitics -placement
        break
      }
      set offset $delayed
      incr delays
    }
    if {$levels > 0 || $delays > 0 || [lindex $best 1] ne $::gate_master} {
      lappend lines [format "%s %.1f to %.1f ps, %s, %d levels up, %d delay cells" $name $start $offset \
        [lindex $best 1] $levels $delays]
    }
  }
  return $lines
}

# Clock gates of the registers that drive an output port or take an input
# port, through buffers and inverters, the scan chains' ends included. The
# scan enable reaches every register and is left out.
proc port_register_gates {} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[regexp {^(clk|rst)_} [$port getName]] || [$port getName] eq $::scan_enable_port || $net eq "NULL"} {
      continue
    }
    if {[$port getIoType] eq "OUTPUT"} {
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver_inst $net]
        if {$driver eq ""} {
          break
        }
        if {[is_register $driver]} {
          lappend registers $driver
          break
        }
        if {![regexp $::buffer_pattern|^INV [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            lappend registers $inst
          } elseif {[regexp $::buffer_pattern|^INV [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set gates {}
  foreach register [lsort -unique $registers] {
    set branch [clock_branch $register]
    if {$branch ne "" && [$block findInst $branch] ne "NULL"} {
      lappend gates $branch
    }
  }
  return [lsort -unique $gates]
}

load_stage 5_place $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_wire_rc -clock -layer $clock_estimate_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin, so the block
# drives and loads its neighbours alike whatever logic stands behind a port.
puts "port buffers: [buffer_ports_at_pins $port_buffer]"

# SRAM CLOCK PINS
# Left on the clock net, the banks would get a macro tree of their own and be
# clocked well ahead of the registers. Each clock pin is moved to a buffer of
# its own beside the pin, which the tree builder then balances as one more
# register sink, so a bank is clocked with the registers around it.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set clock_net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
  $buffer setPlacementStatus PLACED
}

# CLOCK TREES
# The buffers above carry the bank names, so they join their lane's fence.
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement_buffers.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[run_hook clock_tree_options]
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement_tree.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
read_constraints_after_tree

# GATED BRANCHES
# Each gated subtree is brought to the mean arrival of the registers that it
# exchanges data with, from either side. The bank clock lead below hangs bank
# clock buffers on nets high in the tree and moves whole branches by up to
# 30 ps on these estimates, but a balance made after it held less well on
# routed wires (run r24), so the balance comes first.
estimate_parasitics -placement
foreach line [balance_gated_subtrees clk_core SS $gate_balance_threshold $gate_lift_levels $gate_delay_buffer] {
  puts "clock gate: $line"
}

# BANK CLOCK LEAD
# A bank asks for 50 ps of hold at every input, and its inputs are launched by
# registers clocked with it. Each bank is therefore clocked ahead of the
# earliest register that launches into it, which the write and address paths
# can afford, and the read cycle gains the same time.
estimate_parasitics -placement
foreach line [lead_bank_clocks clk_core $bank_write_lead $bank_read_lead_limit \
    $macro_master $macro_clock_pin $gate_delay_buffer] {
  puts "bank clock: $line"
}

# BANK CLOCK TRIM
# One level of the tree or one delay cell moves a bank by 10 to 30 ps, so a
# bank can end above the read limit at SS with no room left under the write
# lead at FF. Such a bank gets a weaker clock buffer, which delays it by a few
# picoseconds a step, until it is within the read limit.
estimate_parasitics -placement
foreach line [trim_bank_clocks clk_core $bank_write_lead $bank_read_lead_limit $macro_master $macro_clock_pin \
    $bank_trim_buffers] {
  puts "bank clock trim: $line"
}

# PORT REGISTERS AFTER THE LEAD
# In the four-lane floorplan the bank clock buffers hang on nets that the
# south lanes' gates share, and the lead moved those gates by up to 25 ps
# (run r31). Scan chains end in these lanes, so a chain's last register
# stood 30.7 ps early against the mean arrival. The gates of port registers
# are balanced once more after the lead, and no other gate.
estimate_parasitics -placement
set port_gates [port_register_gates]
puts "port register gates: [llength $port_gates]"
foreach line [balance_gated_subtrees clk_core SS $gate_balance_threshold $gate_lift_levels $gate_delay_buffer \
    $port_gates] {
  puts "port register gate: $line"
}

# REPAIR
estimate_parasitics -placement
write_gate_report $build_dir/reports/6_clock_gates_before_repair.rpt
repair_design -slew_margin $slew_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
connect_supplies
puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]
check_placement -verbose
set slvt_share [report_vt_mix $build_dir/reports/6_clock_vt.rpt]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over %.0f%%" $slvt_share $slvt_limit]
}

save_stage 6_clock

# REPORTS
estimate_parasitics -placement
file delete $build_dir/reports/6_clock_latency.rpt
foreach scene $timing_corners {
  report_clock_latency -scenes $scene >> $build_dir/reports/6_clock_latency.rpt
}
report_clock_skew > $build_dir/reports/6_clock_skew.rpt
report_clock_skew -hold >> $build_dir/reports/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/6_clock_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reports/6_clock_timing.rpt
report_wns > $build_dir/reports/6_clock_wns.rpt
report_tns >> $build_dir/reports/6_clock_wns.rpt
report_wns -min >> $build_dir/reports/6_clock_wns.rpt
report_tns -min >> $build_dir/reports/6_clock_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_clock_limits.rpt
report_design_area
write_gate_report $build_dir/reports/6_clock_gates.rpt
