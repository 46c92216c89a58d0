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
  set pattern "^[lane_pattern $lane]${bank}(\[./\]|\$)"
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

# True when the cell's origin lies in the lane's fence or within the reach
# around it.
proc near_fence {inst lane reach} {
  set region [[ord::get_db_block] findRegion lane_$lane]
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach &&
        $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

# Puts every lane's named cells, and the logic that feeds only that lane or its
# banks, into the lane's group. The banks themselves join no group. Called
# again after buffers are added. An unnamed cell that placement put away from
# the fence stays free. Such cells are mostly repeaters on the loader's write
# broadcast, placed along the route between lanes, and the legalizer would
# otherwise drag them up to 110 um into the fence.
# The lane whose fence holds the cell, where the cell shares a net with a cell
# of that lane, or drives through logic a cell or bank of that lane or a
# register inside that fence. Otherwise none.
proc fence_with_load {inst lane_of_name} {
  set block [ord::get_db_block]
  set fence none
  foreach region [$block getRegions] {
    if {[near_fence $inst [string range [$region getName] 5 end] 0]} {
      set fence [string range [$region getName] 5 end]
      break
    }
  }
  if {$fence eq "none"} {
    return none
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[dict exists $lane_of_name $cell] && [dict get $lane_of_name $cell] eq $fence} {
        return $fence
      }
    }
  }
  set visited [dict create $inst 1]
  set front [list $inst]
  while {[llength $front] > 0 && [dict size $visited] < 2000} {
    set next_front {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set next [$load getInst]
          if {![$load isInputSignal] || [dict exists $visited $next]} {
            continue
          }
          dict set visited $next 1
          if {[dict exists $lane_of_name $next] && [dict get $lane_of_name $next] eq $fence} {
            return $fence
          }
          if {[is_register $next] && [near_fence $next $fence 0]} {
            return $fence
          }
          if {![is_register $next] && ![[$next getMaster] isBlock]} {
            lappend next_front $next
          }
        }
      }
    }
    set front $next_front
  }
  return none
}

proc assign_lane_groups {} {
  global fence_reach
  global fanout_lane_memo
  array unset fanout_lane_memo
  set block [ord::get_db_block]
  set lane_of_name {}
  foreach entry [pair_sites] {
    set lane [lindex $entry 0]
    set pattern "^[lane_pattern $lane]"
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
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
    } elseif {[$master getType] ne "CORE"} {
      continue
    } else {
      set lane [expr {[is_register $inst] ? "none" : [fanout_lane $inst $lane_of_name]}]
      if {$lane ne "none" && $lane ne "open" && [$inst isPlaced] &&
          ![near_fence $inst $lane [dbu $fence_reach]]} {
        set lane none
      }
      if {$lane in {none open} && [$inst isPlaced]} {
        set lane [fence_with_load $inst $lane_of_name]
      }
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
