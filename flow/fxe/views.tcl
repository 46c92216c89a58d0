source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl

set views_dir $::env(VIEWS_DIR)
read_libraries $timing_corners
read_db $build_dir/final.odb
set_layer_values

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, M8 too, since
# it carries the block's own mesh. M9 holds nothing but the supply pins, which
# the top's straps must reach, so its blockage is taken out of the abstract.
set lef_file $views_dir/fxe.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set stream [open $lef_file]
set text [read $stream]
close $stream
if {[regsub {\n    LAYER M9 ;\n     RECT [^\n]*;} $text {} text] != 1} {
  error "$lef_file: no single M9 blockage to take out"
}
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream

# NETLIST
write_verilog -remove_cells $physical_cells $views_dir/fxe.v

# PARASITICS
# The platform's extraction rules hold a single process model, so the one
# extraction is written for every corner.
extract_parasitics -ext_model_file $rc_rules_file
write_spef $views_dir/fxe_SS.spef
foreach corner_name {TT FF} {
  file copy -force $views_dir/fxe_SS.spef $views_dir/fxe_$corner_name.spef
}
read_spef $views_dir/fxe_SS.spef

# CONSTRAINTS
# The functional SDC without its driving cells, read after the tree so that
# the port budgets name their reference pins. Written out, each driving cell
# would name the slow library, which a session at another corner lacks, and at
# the top the ports are driven by real cells.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $views_dir/fxe.sdc

# The shift mode is written as a mode of its own, which replaces the default
# mode that held the functional constraints, so it comes last.
read_sdc -mode shift $::env(VIEW_SHIFT_SDC)
set_mode shift
write_sdc $views_dir/fxe_shift.sdc
