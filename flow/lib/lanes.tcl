proc lane_pattern {lane} {
  return [string map [list LANE $lane] $::lane_prefix]
}

proc lane_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# Banks of the netlist by lane number, read from their instance names.
proc netlist_lanes {} {
  set pattern "^[string map {LANE (\\d+)} $::lane_prefix]"
  set lanes {}
  foreach inst [lane_macros] {
    if {![regexp $pattern [$inst getName] -> lane]} {
      error "[$inst getName] belongs to no lane"
    }
    dict lappend lanes $lane $inst
  }
  return $lanes
}

# Pair sites for the number of lanes whose banks the netlist holds.
proc pair_sites {} {
  set count [dict size [netlist_lanes]]
  if {![dict exists $::pair_layouts $count]} {
    error "no pair layout for $count lanes ([llength [lane_macros]] $::macro_master instances)"
  }
  return [dict get $::pair_layouts $count]
}

proc lane_macro {lane bank} {
  set pattern "^[lane_pattern $lane]$bank\[./\]"
  set found {}
  foreach inst [lane_macros] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "lane $lane $bank: [llength $found] $::macro_master instances match $pattern"
  }
  return [lindex $found 0]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Registers of one slice group in bit order: by field name, then by each index.
proc slice_group_registers {lane field_pattern} {
  set pattern "^[lane_pattern $lane]($field_pattern)(.*)$"
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name -> field] || ![is_register $inst]} {
      continue
    }
    set rest [string range $name [expr {[string first $field $name] + [string length $field]}] end]
    set indices [regexp -all -inline {\d+} [lindex [split $rest {$}] 0]]
    set key $field
    foreach index $indices {
      append key [format ".%06d" $index]
    }
    lappend rows [list $key $inst]
  }
  set ordered {}
  foreach row [lsort -index 0 $rows] {
    lappend ordered [lindex $row 1]
  }
  return $ordered
}

# Lane reached by an instance's outputs: the lane number, "none" where any
# path leaves the lanes, or "open" where nothing is reached.
proc fanout_lane {inst lane_of_name} {
  upvar #0 fanout_lane_memo memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) open
  set result open
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set result none
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[dict exists $lane_of_name $next]} {
        set reached [dict get $lane_of_name $next]
      } elseif {[is_register $next] || [[$next getMaster] isBlock]} {
        set reached none
      } else {
        set reached [fanout_lane $next $lane_of_name]
      }
      if {$reached eq "open"} {
        continue
      }
      if {$result eq "open"} {
        set result $reached
      } elseif {$result ne $reached} {
        set result none
      }
      if {$result eq "none"} {
        break
      }
    }
    if {$result eq "none"} {
      break
    }
  }
  set memo($inst) $result
  return $result
}

# Puts every lane's named cells, and the logic that feeds only that lane, into
# the lane's group. Called again after buffers are added.
proc assign_lane_groups {} {
  global fanout_lane_memo
  array unset fanout_lane_memo
  set block [ord::get_db_block]
  set lane_of_name {}
  foreach entry [pair_sites] {
    set lane [lindex $entry 0]
    set pattern "^[lane_pattern $lane]"
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set lane_of_name $inst $lane
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] && ![dict exists $lane_of_name $inst]} {
      continue
    }
    if {[dict exists $lane_of_name $inst]} {
      set lane [dict get $lane_of_name $inst]
    } elseif {[is_register $inst] || [$master getType] ne "CORE"} {
      continue
    } else {
      set lane [fanout_lane $inst $lane_of_name]
    }
    set old [$inst getGroup]
    if {$lane eq "none" || $lane eq "open"} {
      if {$old ne "NULL"} {
        $old removeInst $inst
      }
      continue
    }
    set group [$block findGroup lane_$lane]
    if {$old ne "NULL" && $old ne $group} {
      $old removeInst $inst
    }
    if {$old ne $group} {
      $group addInst $inst
    }
    dict incr counts $lane
  }
  return $counts
}
