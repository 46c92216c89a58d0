proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that reaches a register's clock pin, through buffers and clock gates.
proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set net NULL
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

proc is_synchronizer_stage {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[regexp $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {inst x y} at the median of the wider side until no part holds
# more than limit, and returns the parts.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Orders one chain's registers up its west half and back down its east half,
# in bands a few rows high, so that both ends lie on the south side.
proc chain_order {items band} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $key $inst]
    } else {
      lappend east [list $row [expr {-$key}] $inst]
    }
  }
  set west [lsort -integer -index 0 [lsort -integer -index 1 $west]]
  set east [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# Clock gate that feeds a register, or the clock port for a free-running one.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    if {[$gate findITerm GCLK] ne "NULL"} {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
  return ""
}

# A scan link between registers behind different clock gates, or between a
# gate and the free-running tree, spans two branches of the tree and takes
# their skew as hold. Each chain therefore runs through one clock branch at a
# time. The branches follow each other in the order in which the location
# order first meets them, and each keeps the location order inside it.
proc chain_order_by_branch {items band} {
  set branches {}
  set first {}
  set position 0
  foreach inst [chain_order $items $band] {
    set branch [clock_branch $inst]
    dict lappend branches $branch $inst
    if {![dict exists $first $branch]} {
      dict set first $branch $position
    }
    incr position
  }
  set keyed {}
  dict for {branch members} $branches {
    lappend keyed [list [dict get $first $branch] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage: the last register
# that is no synchronizer stage goes to the end.
proc move_synchronizers_from_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchronizer_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      return [concat $chain [list $last]]
    }
  }
  error "chain holds synchronizer stages only"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Removes cells whose outputs no longer drive anything, such as the logic that
# tied the scan outputs before the chains existed.
proc remove_dead_cells {nets} {
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend next $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set nets $next
  }
}

proc stitch_scan_chains {report_file} {
  global scan_chain_clocks scan_ports row_height
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [is_register $inst]} {
      dict lappend registers [register_clock $inst] [list $inst {*}[inst_centre $inst]]
    }
  }
  foreach clock [dict keys $registers] {
    if {![dict exists $scan_chain_clocks $clock]} {
      error "[llength [dict get $registers $clock]] scan registers on '$clock', which has no chains"
    }
  }

  set out [open $report_file w]
  puts $out "chain\tclock\tposition\tregister"
  dict for {clock count} $scan_chain_clocks {
    lassign [dict get $scan_ports $clock] first last
    set items [dict get $registers $clock]
    set limit [expr {int(ceil(double([llength $items]) / $count))}]
    set parts [split_by_location $items $limit]
    if {[llength $parts] != $count} {
      error "$clock: [llength $parts] parts for $count chains"
    }
    set parts [lsort -command compare_part_x $parts]
    set chain $first
    foreach part $parts {
      set order [move_synchronizers_from_end [chain_order_by_branch $part [dbu [expr {8 * $row_height}]]]]
      set net [port_net "scan_in\[$chain\]"]
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
        puts $out "$chain\t$clock\t$position\t[$inst getName]"
        incr position
      }
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      $port disconnect
      $port connect $net
      if {$old ne "NULL"} {
        remove_dead_cells [list $old]
      }
      incr chain
    }
    if {$chain != $last + 1} {
      error "$clock: chains end at scan_out\[[expr {$chain - 1}]\], ports end at $last"
    }
  }
  close $out
}

proc compare_part_x {a b} {
  set ax [expr {[tcl::mathop::+ {*}[lmap item $a {lindex $item 1}]] / [llength $a]}]
  set bx [expr {[tcl::mathop::+ {*}[lmap item $b {lindex $item 1}]] / [llength $b]}]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Takes away the buffers that earlier steps put on a net and hangs their loads
# back on it.
proc collapse_buffers {net} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $::buffer_pattern [[$inst getMaster] getName]]} {
        continue
      }
      set branch [[$inst findITerm Y] getNet]
      if {$branch ne "NULL" && [llength [$branch getBTerms]] > 0} {
        continue
      }
      if {$branch ne "NULL"} {
        foreach load [$branch getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$branch ne "NULL"} {
        odb::dbNet_destroy $branch
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Buffers a net level by level, each buffer at the middle of the loads it takes.
proc build_buffer_tree {net cell limit prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  collapse_buffers $net
  set level 0
  set count 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    if {[llength $loads] <= $limit} {
      return $count
    }
    foreach part [split_by_location $loads $limit] {
      set name ${prefix}_${level}_$count
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set xs 0
      set ys 0
      foreach item $part {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr xs $x
        incr ys $y
      }
      $buffer setLocation [expr {$xs / [llength $part]}] [expr {$ys / [llength $part]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    incr level
  }
}
