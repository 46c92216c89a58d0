# Worst setup and hold slack at the D pins of the patched registers, in ps,
# with wires extracted from the routed database.
proc register_slacks {instances spef} {
  global rc_rules_file
  extract_parasitics -ext_model_file $rc_rules_file
  write_spef $spef
  read_spef $spef
  set slacks {}
  foreach name $instances {
    set pin [get_pins "[string map {\\ {}} $name]/D"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup in {"" INF} || $hold in {"" INF}} {
      error "$name/D has no timed path"
    }
    dict set slacks $name [list $setup $hold]
  }
  return $slacks
}

# Highest metal of a net's wires, 0 without wires.
proc net_top_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  foreach layer [wire_layers $wire] {
    if {[regexp {^[MV](\d+)$} $layer -> number]} {
      set metal [expr {[string index $layer 0] eq "V" ? $number + 1 : $number}]
      set top [expr {max($top, $metal)}]
    }
  }
  return $top
}

# Names of the layers that a wire's segments and vias use.
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {true} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict set layers [[$via getTopLayer] getName] 1
      dict set layers [[$via getBottomLayer] getName] 1
    } else {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Master, place and orientation of every cell, one line a cell.
proc write_cell_snapshot {cells path} {
  set stream [open $path w]
  dict for {name cell} $cells {
    puts $stream [join [concat [list $name] $cell] \t]
  }
  close $stream
}

proc read_cell_snapshot {path} {
  set cells {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $cells
}

# Holds nets to a range of routing layers, through the router's own hook.
# Without the hook the router may take any layer, so the stage stops.
proc hold_net_layers {nets layers} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    error "no hook file: the router cannot be held to $layers"
  }
  if {[info commands hook_net_layers] eq ""} {
    source $::env(PNR_HOOKS)
  }
  if {[info commands hook_net_layers] eq ""} {
    error "the hook file has no hook_net_layers: the router cannot be held to $layers"
  }
  hook_net_layers $nets $layers
}
