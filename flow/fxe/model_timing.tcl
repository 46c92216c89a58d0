source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
set model_dir $::env(MODEL_DIR)
set corner_name $::env(MODEL_CORNER)
set mode_name $::env(MODEL_MODE)
set view $::env(MODEL_VIEW)
set figures_file $::env(MODEL_FIGURES)
set work_dir [file dirname $figures_file]
file mkdir $work_dir
file delete $figures_file
if {$view ni {model flat nominal}} {
  error "MODEL_VIEW is $view, not model, flat or nominal"
}
switch $mode_name {
  func { set model_file $model_dir/fxe_$corner_name.lib }
  shift { set model_file $model_dir/fxe_shift_$corner_name.lib }
  default { error "MODEL_MODE is $mode_name, not func or shift" }
}

# LIBRARIES
# One corner a session, as the models were written. The model session reads
# the buffer library too, for the drivers of the top's ports.
if {$view eq "model"} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner_name}_nldm_*.lib.gz]] 0]
  read_liberty $model_file
} else {
  foreach vt $vt_flavors {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner_name}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner_name}_nldm_*.lib]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
}

# TOP
# Every port of the block is a port of the top under the same name.
set declarations {}
set stream [open $views_dir/fxe.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+_ASAP7_75t_|fakeram)} $line]} {
    break
  }
}
close $stream
if {[llength $declarations] == 0} {
  error "$views_dir/fxe.v: no port declarations"
}
set names [lmap declaration $declarations {lindex $declaration 2}]
set top_file $work_dir/model_top_${mode_name}_${corner_name}_$view.v
set stream [open $top_file w]
puts $stream "module model_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $stream "  $direction $range$name;"
}
puts $stream "  fxe u_fxe ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

if {$view ne "model"} {
  read_verilog $views_dir/fxe.v
}
read_verilog $top_file
link_design model_top

# PARASITICS
# Read with -path, the block's port nets keep their wire capacitance but lose
# the resistance to the top's drivers and loads, which at SS takes about 13 ps
# off the clock pin's wire. The port nets are therefore read a second time at
# the top, from a copy in which every name but the port's is put under u_fxe.
if {$view ne "model"} {
  set block_spef $views_dir/fxe_$corner_name.spef
  read_spef -path u_fxe $block_spef

  set port_spef $work_dir/ports_$corner_name.spef
  set input [open $block_spef]
  set output [open $port_spef w]
  set names {}
  set section header
  set port_nets 0
  while {[gets $input line] >= 0} {
    switch -regexp -- $line {
      {^\*NAME_MAP} { set section names; continue }
      {^\*PORTS} { set section ports; continue }
      {^\*D_NET } { set section net; set net_lines [list $line]; set port ""; continue }
    }
    if {$section eq "header"} {
      puts $output [expr {[string match {\*DESIGN *} $line] ? "*DESIGN \"model_top\"" : $line}]
    } elseif {$section eq "names" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "net"} {
      lappend net_lines $line
      if {[regexp {^\*P (\S+) } $line -> name]} {
        if {$port ne ""} {
          error "$block_spef: net [lindex $net_lines 0] joins ports $port and $name"
        }
        set port $name
      }
      if {$line ne "*END"} {
        continue
      }
      set section between
      if {$port eq ""} {
        continue
      }
      incr port_nets
      set net [lindex $net_lines 0 1]
      foreach net_line $net_lines {
        set words {}
        foreach word [split $net_line " "] {
          if {[regexp {^(\*\d+)(:.*)?$} $word -> index pin]} {
            if {$index eq $net} {
              set word $port$pin
            } elseif {[dict exists $names $index]} {
              set word u_fxe/[dict get $names $index]$pin
            } else {
              error "$block_spef: $index is not in the name map"
            }
          }
          lappend words $word
        }
        puts $output [join $words " "]
      }
    }
  }
  close $input
  close $output
  if {$port_nets != [llength [get_ports *]]} {
    error "$block_spef: $port_nets port nets for [llength [get_ports *]] ports"
  }
  read_spef $port_spef

  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "parasitics of the block not joined to the top: [string trim $annotation]"
  }
}

# CLOCKS
# In shift mode the core clock runs at 10 ns, and the ring clock keeps its 20
# ns. The functional period is that of the layout's grade (VIEW_CORE_PERIOD),
# while the port budgets below stay the shares of 1000 ps, since the
# reader's and the channel's delays do not shrink with the grade.
set func_period [expr {[info exists ::env(VIEW_CORE_PERIOD)] ? $::env(VIEW_CORE_PERIOD) : 1000}]
set core_period [expr {$mode_name eq "shift" ? 10000 : $func_period}]
set budget_period [expr {$mode_name eq "shift" ? 10000 : 1000}]
set ring_period 20000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 400 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ring}]
set_propagated_clock [all_clocks]

# DERATES
# The block's own, set on its cells and wires alone, so that the drivers of
# the top's ports are timed alike in every session. The nominal session leaves
# them out to show which arcs of a model lack them.
if {$view eq "flat"} {
  set block_cells [get_cells u_fxe/*]
  set block_nets [get_nets u_fxe/*]
  set_timing_derate -early -cell_delay 0.95 $block_cells
  set_timing_derate -late -cell_delay 1.05 $block_cells
  set_timing_derate -early -net_delay 0.95 $block_nets
  set_timing_derate -late -net_delay 1.05 $block_nets
  set bank_cells [get_cells -filter "ref_name == $macro_master" u_fxe/*]
  set_timing_derate -early -cell_delay 0.90 $bank_cells
  set_timing_derate -late -cell_delay 1.10 $bank_cells
}

# The top derates the model's delay arcs as it derates any cell. Its checks
# and tree paths carry the block's derates already.
if {$view eq "model"} {
  set_timing_derate -early -cell_delay 0.95 [get_cells u_fxe]
  set_timing_derate -late -cell_delay 1.05 [get_cells u_fxe]
}

# MODE
# The views of releases 2.1 to 5.1 time scan_en, and those of releases 1.0 to
# 1.2 hold it at the mode's value.
set scan_en_timed [expr {[info exists ::env(VIEW_SCAN_EN_TIMED)] && $::env(VIEW_SCAN_EN_TIMED) eq "1"}]
if {!$scan_en_timed} {
  set_case_analysis [expr {$mode_name eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports tile_tready]
set_load 10 [get_ports {result_tvalid result_tdata[*] result_tlast result_tuser[*]}]
set_load 4 [get_ports {ring_out_data ring_out_shift ring_out_update}]
set_load 4 [get_ports {scan_out[*]}]

# PORT BUDGETS
# Each budget is the outside share of its clock's period, in both modes. It
# counts from the edge at the top's clock port, since the top has no tree
# here. The slacks are therefore not the sign-off's port slacks.
set periods [dict create clk_core $budget_period clk_ring $ring_period]
set groups {
  tile   clk_core 0.40 {tile_tvalid tile_tdata[*] tile_tlast tile_tuser[*]} {tile_tready}
  result clk_core 0.45 {result_tready} {result_tvalid result_tdata[*] result_tlast result_tuser[*]}
  ring   clk_ring 0.50 {ring_in_data ring_in_shift ring_in_update} {ring_out_data ring_out_shift ring_out_update}
  scan   clk_core 0.50 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                       {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan   clk_ring 0.50 {scan_in[8]} {scan_out[8]}
}
foreach {group clock share inputs outputs} $groups {
  set budget [expr {$share * [dict get $periods $clock]}]
  set_input_delay -clock $clock -max $budget [get_ports $inputs]
  set_input_delay -clock $clock -min 0 [get_ports $inputs]
  set_output_delay -clock $clock -max $budget [get_ports $outputs]
  set_output_delay -clock $clock -min 0 [get_ports $outputs]
}

# scan_en has the core scan budget. Its paths into chain 8 cross to clk_ring,
# which the block bounds itself, so they are not compared.
if {$scan_en_timed} {
  set scan_enable [get_ports scan_en]
  set_input_delay -clock clk_core -max [expr {0.50 * $budget_period}] $scan_enable
  set_input_delay -clock clk_core -min 0 $scan_enable
  set_false_path -from $scan_enable -to [get_clocks clk_ring]
  lappend groups scan_en {} {} scan_en {}
}

# SLACK BY GROUP AND PORT
# The worst path of each group and check, and the worst slack at each of its
# ports, so that an arc that is off at one pin shows even where another pin
# holds the group's worst slack.
set figures {}
proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set group_ports {}
foreach {group clock share inputs outputs} $groups {
  dict lappend group_ports $group,input {*}$inputs
  dict lappend group_ports $group,output {*}$outputs
}
foreach group [expr {$scan_en_timed ? {tile result ring scan scan_en} : {tile result ring scan}}] {
  foreach direction {input output} {
    if {[llength [dict get $group_ports $group,$direction]] == 0} {
      continue
    }
    set ports [get_ports [dict get $group_ports $group,$direction]]
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
      lappend figures [list worst $group ${direction}_$check {*}[worst_path $side $from_or_to $ports]]
      foreach port $ports {
        set slack [get_property $port slack_$side]
        if {[string is double -strict $slack]} {
          set slack [format %.2f $slack]
        }
        lappend figures [list port $group ${direction}_$check [get_full_name $port] $slack]
      }
    }
  }
}

# CLOCK LATENCY
# Earliest and latest arrival of the rising edge at the clock sinks. For the
# model that is the arrival at its pin plus its own clock tree path.
foreach clock {clk_core clk_ring} {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 2]
  set rise_at [string first "rise -> rise" $text]
  set fall_at [string first "fall -> fall" $text]
  set rising [expr {$rise_at < 0 ? "" : [string range $text $rise_at [expr {$fall_at > $rise_at ? $fall_at : "end"}]]}]
  set pins [regexp -all -inline -line {network latency (\S+)$} $rising]
  lassign [regexp -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $rising] line earliest latest
  if {$earliest eq "" || $latest eq ""} {
    puts $text
    error "no latency of the rising edge of $clock"
  }
  lappend figures [list latency $clock min $earliest [lindex $pins 1]]
  lappend figures [list latency $clock max $latest [lindex $pins 3]]
}

# FIGURES
set stream [open $figures_file w]
foreach figure $figures {
  puts $stream $figure
}
close $stream
