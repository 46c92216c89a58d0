source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl

load_stage 9_recover
set block [ord::get_db_block]
file mkdir $build_dir/reports

# FILL
filler_placement $fill_cells
connect_supplies

# CHECKS
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
  error "ports without a buffer: [lmap port $unbuffered {$port getName}]"
}
set ::clock_tree_built 1
read_sdc $sdc_file
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/final_unconstrained.rpt
set unconstrained [count_unconstrained $build_dir/reports/final_unconstrained.rpt]
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, listed in $build_dir/reports/final_unconstrained.rpt"
}
report_vt_mix $build_dir/reports/final_vt.rpt

save_stage final
report_design_area
