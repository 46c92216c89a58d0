source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/eco1/eco_lib.tcl

# The routed release 1.0 database is the start. Its fill is taken out so that
# the new cells find free sites, and put back by the finishing stage.
load_base_database $base_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports
remove_fillers
set cells_before [cell_snapshot]
set stream [open $build_dir/base_cells.txt w]
dict for {name cell} $cells_before {
  puts $stream "$name\t[lindex $cell 0]"
}
close $stream
global_route -start_incremental

# PATCH FROM THE NETLIST COMPARISON
source $build_dir/patch.tcl
set touched {}
set patch_nets {}
set register_outputs {}

proc patch_net {reference} {
  global block patch_nets register_outputs
  lassign $reference kind name
  switch $kind {
    base {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "patch names net $name, which the routed database lacks"
      }
      return $net
    }
    new {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $patch_nets $name]
    }
    register {
      return [dict get $register_outputs $name]
    }
    default {
      error "patch reference $kind $name is not handled"
    }
  }
}

# NEW REGISTERS
# Each new register is a scan flop from the start, as the scan stage would
# have made it.
set new_registers {}
set changed_registers {}
foreach entry $patch_registers {
  lassign $entry name kind master d_reference peers
  if {$kind eq "changed"} {
    lappend changed_registers [list $name $d_reference]
    continue
  }
  if {![regexp $plain_flop_pattern $master -> drive family]} {
    error "new register $name has master $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [format $scan_flop_format $drive $family]] $name]
  set output [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $name] _]qn"]
  [$inst findITerm QN] connect $output
  dict set register_outputs $name $output
  lappend new_registers [list $inst $d_reference $peers]
}

# COPIED CONES
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend new_cells $inst
}
foreach entry $new_registers {
  lassign $entry inst d_reference
  set net [patch_net $d_reference]
  [$inst findITerm D] connect $net
  dict set touched [$net getName] $net
}

# CHANGED REGISTERS
# The old D logic that nothing reads any more is removed.
set removed {}
foreach entry $changed_registers {
  lassign $entry name d_reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the routed database"
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  set net [patch_net $d_reference]
  $pin connect $net
  dict set touched [$net getName] $net
  lassign [remove_dead_logic $old] gone fed
  set removed [concat $removed $gone]
  dict for {name fed_net} $fed {
    dict set touched $name $fed_net
  }
}

# SITES OF THE NEW REGISTERS
# A new register of a lane stage is slot state. Its slot is the next one of
# its stage's last column, one row past the last scripted register there.
# The routed rows at a column's end are full, so its site is the free place
# nearest to the slot, on the slot's row or beyond it along the column. These
# sites are the ECO's own file, which the release 1.0 flow never reads.
set site_offsets {}
set sites [read_slice_sites $base_dir/slice_sites.tsv]
set site_file [open $build_dir/eco_sites.tsv w]
puts $site_file "lane\tgroup\tcolumn\tindex\tregister\tx\ty"
foreach entry $new_registers {
  lassign $entry inst
  set name [$inst getName]
  set group [slice_group_of $name]
  if {$group eq ""} {
    error "new register $name belongs to no slice group"
  }
  lassign $group lane group_name
  lassign [next_slice_site $sites $lane $group_name] column index slot_x slot_y step
  lassign [nearest_free_place $inst $slot_x $slot_y $step $site_reach_rows] x y
  puts $site_file "$lane\t$group_name\t$column\t$index\t$name\t$x\t$y"
  lappend site_offsets [list $name [microns [expr {$x - $slot_x}]] [microns [expr {$y - $slot_y}]]]
  place_at_site $inst $x $y
}
close $site_file

# PLACES OF THE COPIED CELLS
# Each copied cell starts at the mean place of the cells that it connects to,
# and the legalizer then moves it to free sites.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    lassign [connected_centre $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst [concat $new_cells [lmap entry $new_registers {lindex $entry 0}]] {
  join_fence_group $inst
}

# CLOCK, SCAN ENABLE AND CHAIN
# A new register hangs on the clock leaf of the register of its own gated
# clock that stands nearest, takes that register's scan enable leaf and goes
# in front of it in its chain.
set stitched {}
foreach entry $new_registers {
  lassign $entry inst d_reference peers
  set neighbour [nearest_instance $inst $peers]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  set output [[$inst findITerm QN] getNet]
  $scan_in connect $output
  dict set touched [$chain_net getName] $chain_net
  dict set touched [$output getName] $output
  lappend stitched [list [$inst getName] [$neighbour getName]]
}
connect_supplies

# LEGALIZE NEW CELLS
legalize_new_cells $cells_before [lmap entry $new_registers {lindex $entry 0}]
check_placement -verbose

# WIRES OF CHANGED NETS
unwire_nets [dict values $touched]
global_route -end_incremental
save_stage e1_change

# REPORT
set report [open $build_dir/reports/e1_change.rpt w]
puts $report "registers added    [llength $new_registers]"
puts $report "registers changed  [llength $changed_registers]"
puts $report "cells copied       [llength $new_cells]"
puts $report "cells removed      [llength $removed]"
foreach name $removed {
  puts $report "  $name"
}
puts $report "nets rewired       [dict size $touched]"
puts $report "new register sites, offset from the column's next slot (um)"
foreach offset $site_offsets {
  puts $report [format "  %-44s x %+7.3f y %+7.3f" {*}$offset]
}
puts $report "chain links"
foreach link $stitched {
  puts $report "  [lindex $link 0] ahead of [lindex $link 1]"
}
report_cell_moves $report $cells_before
close $report
