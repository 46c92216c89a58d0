source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl

# One corner a session. With several corners loaded, the fast model would
# take the slow corner's clock-to-output delays.
set views_dir $::env(VIEWS_DIR)
set corner_name $::env(VIEW_CORNER)
set liberty_files {}
foreach vt $vt_flavors {
  set vt_name [dict get $vt_names $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner_name}_nldm_*.lib.gz]] 0]
  }
  lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner_name}_nldm_*.lib]] 0]
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib
read_libraries
read_db $build_dir/final.odb
read_spef $views_dir/fxe_$corner_name.spef

# The view's SDC has no driving cells. A driver on the clock port would add
# its delay to every arc of the model, and the top brings its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name fxe_$corner_name -cell_name $top_module $views_dir/fxe_$corner_name.lib
