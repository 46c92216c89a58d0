source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/eco1/eco_lib.tcl
source $flow_dir/eco2/eco2_lib.tcl

# The routed release 1.1 database is the start, fill and all. Nothing is
# placed, removed or resized here: spare pins move from their tie nets to
# the function nets.
load_base_database $base_dir/final.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports
set cells_before [cell_snapshot]
write_cell_snapshot $cells_before $build_dir/base_cells.txt

# SPARE PLAN
exec python3 $flow_dir/eco2/plan_spares.py --functions $build_dir/functions.json --def $base_dir/final.def \
  --tech-lef $tech_lef --spares $base_dir/spare_cells.tsv --reach $eco2_spare_reach --top-layer $eco2_top_layer \
  --tcl $build_dir/spare_patch.tcl --spares-out $build_dir/spare_cells.tsv --report $build_dir/reports/spare_plan.rpt
source $build_dir/spare_patch.tcl
set registers [lmap entry $spare_patch {lindex $entry 0}]

# TIMING BEFORE
read_constraints_after_tree
set slacks_before [register_slacks $registers $build_dir/p1_start.spef]

# REWIRING
set_routing_layers -signal $eco2_layers
global_route -start_incremental
set touched {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

# Spares are dont_touch so that no repair step uses them. The mark is taken
# off for the move and put back after it.
proc move_pin {inst pin net} {
  global touched
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
}

foreach entry $spare_patch {
  lassign $entry register_name way d_name tap_name spare_names
  set register [$block findInst $register_name]
  set spares [lmap name $spare_names {$block findInst $name}]
  set d_net [find_net $d_name]
  set tap_net [find_net $tap_name]
  regsub -all {[^A-Za-z0-9]+} [regsub {\$_.*$} [string map {\\ {}} $register_name] {}] _ stem
  set stem [string trim $stem _]
  set next_net [odb::dbNet_create $block eco2_${stem}_next]
  switch $way {
    ao22 {
      set ao22 [lindex $spares 0]
      move_pin $ao22 A1 $d_net
      move_pin $ao22 A2 $tap_net
      move_pin $ao22 Y $next_net
    }
    inv_nor2 {
      lassign $spares inverter nor
      set inverted_net [odb::dbNet_create $block eco2_${stem}_old_n]
      move_pin $inverter A $d_net
      move_pin $inverter Y $inverted_net
      move_pin $nor A $inverted_net
      move_pin $nor B $tap_net
      move_pin $nor Y $next_net
    }
    default {
      error "unknown way $way for $register_name"
    }
  }
  move_pin $register D $next_net
}

# TOP METAL OF EVERY CHANGED NET
# A net that changes pins is routed again, so it must have no wire above
# the ECO's top layer.
set tops {}
set limit [string range $eco2_top_layer 1 end]
dict for {name net} $touched {
  set top [net_top_metal $net]
  dict set tops $name $top
  if {$top > $limit} {
    error "net $name has wires on M$top, above $eco2_top_layer"
  }
}
unwire_nets [dict values $touched]
global_route -end_incremental
save_stage p1_patch

# REPORT
set report [open $build_dir/reports/p1_patch.rpt w]
puts $report "registers patched   [llength $spare_patch]"
foreach entry $spare_patch {
  lassign $entry register_name way d_name tap_name spare_names
  lassign [dict get $slacks_before $register_name] setup hold
  puts $report [format "  %-44s %-8s %s  tap %s" [string map {\\ {}} $register_name] $way [join $spare_names ", "] $tap_name]
  puts $report [format "  %-44s setup %.1f ps  hold %.1f ps before" "" $setup $hold]
}
puts $report "nets rewired        [dict size $touched], highest metal before the change"
foreach name [lsort [dict keys $touched]] {
  set top [dict get $tops $name]
  puts $report [format "  %-36s %s" $name [expr {$top == 0 ? "new" : "M$top"}]]
}
report_cell_moves $report $cells_before
close $report
