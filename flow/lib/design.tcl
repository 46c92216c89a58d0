proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs liberty_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
}

proc set_layer_values {} {
  global rc_script signal_layers clock_layers layer_adjustment
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

proc load_stage {stage} {
  global build_dir sdc_file
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  set_dont_use $::dont_use_cells
  set_layer_values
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
