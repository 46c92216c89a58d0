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

# Clock pins of the halves of each bank, by the buffer that drives them.
proc bank_groups {master clock_pin} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend groups [net_driver_inst [[$inst findITerm $clock_pin] getNet]] $inst
    }
  }
  return $groups
}

# Leads of a bank over both its halves: at FF on the earliest register that
# launches into either half, at SS on the earliest register that reads either.
proc group_leads {insts clock_pin clock} {
  set launches {}
  set captures {}
  foreach inst $insts {
    lappend launches {*}[bank_register_arrivals $inst $clock_pin $clock FF in]
    lappend captures {*}[bank_register_arrivals $inst $clock_pin $clock SS out]
  }
  set pin [get_pins [[lindex $insts 0] getName]/$clock_pin]
  return [list [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::min {*}$captures] \
    [clock_arrival $pin $clock FF] [clock_arrival $pin $clock SS]]
}

# The bank clock lead of release 4.0 for a buffer that drives both halves.
proc lead_bank_groups {clock write_lead read_limit master clock_pin delay_cell} {
  set lines {}
  dict for {buffer insts} [bank_groups $master $clock_pin] {
    lassign [group_leads $insts $clock_pin $clock] launch capture start -
    set ceiling [expr {$launch - $write_lead}]
    set floor [expr {$capture - $read_limit}]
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
      # A bank hung on the clock port's own net would branch off ahead of the
      # root buffer, which the block's timing models cannot describe.
      if {$parent eq "" || [llength [$parent getBTerms]] > 0} {
        break
      }
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set arrival [lindex [group_leads $insts $clock_pin $clock] 2]
      incr levels
    }

    # DELAY CELLS
    set delays 0
    while {$levels > 0 && [lindex [group_leads $insts $clock_pin $clock] 3] < $floor && $delays < 6} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name bank_delay -net_name bank_delay_net
      estimate_parasitics -placement
      set arrival [lindex [group_leads $insts $clock_pin $clock] 2]
      if {$arrival > $ceiling} {
        remove_delay_cell [$buffer findITerm A]
        estimate_parasitics -placement
        set arrival [lindex [group_leads $insts $clock_pin $clock] 2]
        break
      }
      incr delays
    }
    set arrival_ss [lindex [group_leads $insts $clock_pin $clock] 3]
    lappend lines [format "%s %d levels up, %d delay cells, FF %.1f to %.1f ps (launch %.1f), SS lead on read %.1f ps" \
      [$buffer getName] $levels $delays $start $arrival $launch [expr {$capture - $arrival_ss}]]
  }
  return $lines
}

# Write and read leads of a bank.
proc group_write_read {insts clock_pin clock} {
  lassign [group_leads $insts $clock_pin $clock] launch capture ff ss
  return [list [expr {$launch - $ff}] [expr {$capture - $ss}]]
}

# The bank clock trim of release 4.0 for a buffer that drives both halves.
proc trim_bank_groups {clock write_lead read_limit master clock_pin masters} {
  set lines {}
  set all_masters $masters
  dict for {buffer insts} [bank_groups $master $clock_pin] {
    set masters $all_masters
    lassign [group_write_read $insts $clock_pin $clock] write read
    if {$read <= $read_limit && $write >= $write_lead} {
      continue
    }
    set original [[$buffer getMaster] getName]
    set start $read
    set kept $original
    if {$write < $write_lead} {
      foreach candidate $::bank_strong_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        estimate_parasitics -placement
        lassign [group_write_read $insts $clock_pin $clock] write read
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
      lassign [group_write_read $insts $clock_pin $clock] write read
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
    lassign [group_write_read $insts $clock_pin $clock] write read
    set read_gate ""
    foreach inst $insts {
      if {$read_gate eq ""} {
        set read_gate [bank_read_gate $inst]
      }
    }
    if {$read > $read_limit && $read_gate ne ""} {
      set gate_start [[$read_gate getMaster] getName]
      foreach candidate $::gate_sizes {
        if {[lsearch $::gate_sizes $candidate] <= [lsearch $::gate_sizes $gate_start]} {
          continue
        }
        $read_gate swapMaster [[ord::get_db] findMaster $candidate]
        estimate_parasitics -placement
        lassign [group_write_read $insts $clock_pin $clock] write read
        if {$read <= $read_limit} {
          break
        }
      }
      append kept ", read gate [[$read_gate getMaster] getName]"
    }
    lappend lines [format "%s %s to %s, SS lead on read %.1f to %.1f ps, FF write lead %.1f ps" \
      [$buffer getName] $original $kept $start $read $write]
  }
  return $lines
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
# clocked well ahead of the registers. The clock pins of a bank's two halves
# face each other across its channel, so both are moved to one buffer in the
# channel between them, which the tree builder then balances as one more
# register sink.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {^(.*)[./]u_(low|high)$} [$inst getName] -> bank]} {
    error "[$inst getName] is no half of a bank"
  }
  dict lappend bank_pins $bank [$inst findITerm $macro_clock_pin]
}
dict for {bank pins} $bank_pins {
  if {[llength $pins] != 2} {
    error "bank $bank has [llength $pins] halves"
  }
  set clock_net [[lindex $pins 0] getNet]
  set name "${bank}_clock"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set xs {}
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend xs $pin_x
  }
  $buffer setLocation [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $pin_y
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

# ONE CLOCK BUFFER A BANK
# The tree builder gives each half's clock pin a leaf buffer of its own
# below the bank's buffer. Both pins go back onto one of them, beside the
# pins in the channel, so that one buffer clocks the whole bank and the lead
# moves both halves together.
dict for {bank pins} $bank_pins {
  lassign $pins first second
  set first_net [$first getNet]
  set second_net [$second getNet]
  if {$first_net eq $second_net} {
    continue
  }
  set spare [net_driver_inst $second_net]
  $second disconnect
  $second connect $first_net
  if {[llength [$second_net getITerms]] == 1 && [llength [$second_net getBTerms]] == 0} {
    foreach iterm [$spare getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $spare
    odb::dbNet_destroy $second_net
  }
  set driver [net_driver_inst $first_net]
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  $driver setLocation [expr {($x0 + $x1) / 2}] $y0
  $driver setPlacementStatus PLACED
  puts "bank clock buffer: $bank on [$driver getName]"
}

puts "lane groups: [assign_lane_groups]"
set positions [placement_positions]
detailed_placement
lassign [report_displacement $build_dir/reports/6_displacement_tree.rpt $positions] largest mean
puts [format "legalization: largest move %.1f um, mean %.2f um" $largest $mean]

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
read_constraints_after_tree

# BANK CLOCK LEAD
# A bank asks for 50 ps of hold at every input of both halves, and its inputs
# are launched by registers clocked with it. Each bank is therefore clocked ahead of the
# earliest register that launches into it, which the write and address paths
# can afford, and the read cycle gains the same time.
estimate_parasitics -placement
foreach line [lead_bank_groups clk_core $bank_write_lead $bank_read_lead_limit \
    $macro_master $macro_clock_pin $gate_delay_buffer] {
  puts "bank clock: $line"
}

# BANK CLOCK TRIM
# One level of the tree or one delay cell moves a bank by 10 to 30 ps, so a
# bank can end above the read limit at SS with no room left under the write
# lead at FF. Such a bank gets a weaker clock buffer, which delays it by a few
# picoseconds a step, until it is within the read limit.
estimate_parasitics -placement
foreach line [trim_bank_groups clk_core $bank_write_lead $bank_read_lead_limit $macro_master $macro_clock_pin \
    $bank_trim_buffers] {
  puts "bank clock trim: $line"
}

# GATED BRANCHES
# Each gated subtree is brought to the mean arrival of the registers that it
# exchanges data with, from either side. In release 4.0 the bank clock lead
# came after this balance and moved the lanes' stage gates by up to 25 ps,
# which cost hold buffers between the stages (run r31). Here the lead and the
# trim come first, so nothing moves a gate after its balance.
estimate_parasitics -placement
foreach line [balance_gated_subtrees clk_core SS $gate_balance_threshold $gate_lift_levels $gate_delay_buffer] {
  puts "clock gate: $line"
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
