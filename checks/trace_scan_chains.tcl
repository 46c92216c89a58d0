source [file dirname [info script]]/../flow/fxe/setup.tcl
source $flow_dir/lib/scan.tcl

set netlist $::env(SCAN_NETLIST)
set out_dir $::env(SCAN_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return other
}

# Every scan input and scan output reached from a net through buffers and
# inverters, each with the parity of the inverters passed. Port registers
# also drive their own output, which is not a chain end.
proc shift_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} {
        lappend found [list port [$port getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $inst $parity]
        continue
      }
      set kind [cell_kind $inst]
      if {$kind eq "other"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$parity ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# Driver of a net through buffers and inverters, back to a port or the first
# other cell. Timing repair can put inverter pairs on the scan enable, so an
# odd count of inverters names the port as inverted.
proc source_port {net} {
  set parity 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return "[[lindex $ports 0] getName][expr {$parity ? " inverted" : ""}]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set kind [cell_kind [$driver getInst]]
    if {$kind eq "other"} {
      return ""
    }
    if {$kind eq "inverter"} {
      set parity [expr {!$parity}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "ERROR $message"
}

# CHAINS
set scan_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_registers [$inst getName] 0
  }
}

set chains {}
dict for {clock range} $scan_ports {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain: no net on scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set parity 0
    set clocks {}
    set end ""
    while 1 {
      set loads [shift_loads $net]
      set inputs [lsearch -all -inline -index 0 $loads si]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $inputs] + [llength $ports] != 1} {
        set names [lmap item $loads {expr {[lindex $item 0] eq "si" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
        fail "chain $chain: after $length registers the shift path reaches [llength $loads] ends ([lrange $names 0 3])"
        break
      }
      if {[llength $ports] == 1} {
        lassign [lindex $ports 0] kind end step
        set parity [expr {$parity ^ $step}]
        break
      }
      lassign [lindex $inputs 0] kind inst step
      set name [$inst getName]
      if {[dict get $scan_registers $name]} {
        fail "chain $chain: $name is reached twice"
        break
      }
      dict set scan_registers $name 1
      incr length
      dict set clocks [register_clock $inst] 1
      # Every SDFH stage gives QN, the complement of SI.
      set parity [expr {$parity ^ $step ^ 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain: $name has no QN net"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      if {$end ne ""} {
        fail "chain $chain: ends at $end"
      }
      continue
    }
    if {[dict keys $clocks] ne [list $clock]} {
      fail "chain $chain: registers on [dict keys $clocks], expected $clock only"
      continue
    }
    lappend chains [list $chain $clock $length $parity]
  }
}

set unchained [lsearch -all [dict values $scan_registers] 0]
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan registers in no chain, such as [lindex [dict keys $scan_registers] [lindex $unchained 0]]"
}

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {[$inst findITerm GCLK] eq "NULL" || $enable eq "NULL"} {
    continue
  }
  incr gates
  set source [source_port [$enable getNet]]
  if {$source ne $scan_enable_port} {
    fail "clock gate [$inst getName]: test enable comes from '$source', not $scan_enable_port"
  }
}

# OUTPUT
file mkdir $out_dir
set stream [open $out_dir/chains.tsv w]
puts $stream "chain\tclock\tlength\tinverts"
foreach entry $chains {
  puts $stream [join $entry \t]
  lassign $entry chain clock length parity
  puts [format "chain %d  %-8s  %5d registers  %s" $chain $clock $length [expr {$parity ? "inverting" : "non-inverting"}]]
}
close $stream
puts "$gates clock gates, every test enable on $scan_enable_port: [expr {[llength [lsearch -all -glob $failures {clock gate*}]] == 0 ? "yes" : "no"}]"

set stream [open $out_dir/scan_chains_pkg.sv w]
puts $stream "package scan_chains_pkg;"
puts $stream "  localparam int CHAINS = [llength $chains];"
puts $stream "  localparam int PORT \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 0}] {, }]};"
puts $stream "  localparam int LENGTH \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 2}] {, }]};"
puts $stream "  localparam bit INVERTS \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 3}] {, }]};"
puts $stream "  localparam bit RING \[CHAINS\] = '{[join [lmap entry $chains {expr {[lindex $entry 1] eq "clk_ring"}}] {, }]};"
puts $stream "endpackage"
close $stream

if {[llength $failures] > 0} {
  error "scan trace fails: [llength $failures] faults"
}
puts "scan trace: [llength $chains] chains, [dict size $scan_registers] scan registers"
