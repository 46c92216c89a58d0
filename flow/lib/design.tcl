# With a list of corners each gets its own libraries, else the placement corner alone.
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs macro_lefs liberty_files corner_liberty
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach liberty $liberty_files {
      read_liberty $liberty
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [dict get $corner_liberty $corner] {
      read_liberty -corner $corner $liberty
    }
  }
}

proc set_layer_values {} {
  global rc_script signal_layers clock_layers layer_adjustment
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# Result of a hook of the place and route tool's own, or an empty list.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return {}
  }
  if {[info commands hook_$name] eq ""} {
    source $::env(PNR_HOOKS)
  }
  if {[info commands hook_$name] eq ""} {
    return {}
  }
  return [hook_$name]
}

proc load_stage {stage {corners {}}} {
  global build_dir sdc_file
  read_libraries $corners
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  set_dont_use $::dont_use_cells
  set_layer_values
}

# Behind the tree the functional SDC is read again, so that the port budgets
# take their reference pins, and the shift SDC joins it as a second mode. The
# first named mode must be made before any constraint is read into it, because
# it takes the place of the default mode and drops all that was set there.
proc read_constraints_after_tree {} {
  global sdc_file shift_sdc_file timing_corners corner_liberty scan_enable_port
  set ::clock_tree_built 1
  set_mode func
  read_sdc $sdc_file

  # Where the SDC holds scan_en constant (releases 1.0 to 1.2), the shift
  # value stops the gated clocks in the timer. The functional mode releases it,
  # so that the chain paths behind the clock gates are timed and repaired for
  # hold, and cuts the paths from the port, which sign-off does not time there.
  if {![info exists ::fxe_scan_en_timed] || !$::fxe_scan_en_timed} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_false_path -from [get_ports $scan_enable_port]
  }

  read_sdc -mode shift $shift_sdc_file
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_liberty $corner]
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  # Physical cells (taps, fill) have no function and stay out of the netlist.
  write_verilog -remove_cells $::physical_cells $build_dir/$stage.v
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc is_buffer {inst} {
  return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

# Signal ports with a net, clock ports left to their trees.
proc signal_ports {} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend ports $port
    }
  }
  return $ports
}

# Ports whose net meets logic directly: an input with a load that is no
# buffer, or an output driven by a cell that is no buffer or drives more.
proc unbuffered_ports {} {
  set ports {}
  foreach port [signal_ports] {
    set loads {}
    set drivers {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[$port getIoType] eq "INPUT"} {
      set buffered [expr {[llength $loads] > 0}]
      foreach inst $loads {
        if {![is_buffer $inst]} {
          set buffered 0
        }
      }
    } else {
      set buffered [expr {[llength $drivers] == 1 && [llength $loads] == 0 && [is_buffer [lindex $drivers 0]]}]
    }
    if {!$buffered} {
      lappend ports $port
    }
  }
  return $ports
}

# Clock pins of the registers that a data input port reaches through logic.
# Clocks, resets and the scan enable are left out.
proc port_register_clock_pins {} {
  set pins {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [regexp {^(clk|rst)_} $name] || $name eq $::scan_enable_port} {
      continue
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen $inst 1
          if {[[$inst getMaster] isSequential]} {
            dict set pins [string map {\\ {}} [$inst getName]]/CLK 1
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $pins]
}

# Puts a buffer between every signal port and its net, at the pin, kept from
# later repair by dont_touch. Buffers that placement repair put on a port net
# stay behind the new one.
proc buffer_ports_at_pins {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set count 0
  foreach port [signal_ports] {
    set net [$port getNet]
    set name "[string trimright [regsub -all {[][]+} [$port getName] _] _]_port"
    # Instance and net names differ, or the parasitics of the net cannot be
    # told from the pins of the cell.
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set inner [odb::dbNet_create $block $name]
    # The port keeps its net and name, and the cells behind it move to the new net.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
  return $count
}
