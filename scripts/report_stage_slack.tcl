# Worst setup slack by search loop stage, in a timing session that has a
# design, its SDC and its parasitics (or estimates) loaded.
#
# Every endpoint of the loop belongs to the stage whose logic ends at it:
#   W   the A stage registers (a_*) and the A gate's enable
#   A   the SRAM inputs
#   R   the read registers (rd0_q, rd1_q)
#   I1  i2_*    I2  i3_*    I3  p1_*    P1  p2_*    P2  w_*
# A clock gate's enable belongs to the stage whose registers it clocks (the
# gate u_gate_X clocks the X registers). Endpoints outside the lanes are
# grouped as the fill selector, the packer, the loader, the dispatcher and
# the rest. Each group gives its worst slack, its endpoint count and the
# number of endpoints under the threshold (STAGE_THRESHOLD, ps), and the
# stage budget against which the numbers are read.
#
# usage, after the design is timed:  source scripts/report_stage_slack.tcl
#   report_stage_slack FILE ?THRESHOLD_PS?

proc stage_of_endpoint {name} {
    # lane registers: g_lane[N].u_lane.STAGE_...
    if {[regexp {u_lane[./](rd[01]_q)} $name]} {
        return R
    }
    if {[regexp {u_lane[./]u_bank[01]} $name]} {
        return A
    }
    if {[regexp {u_lane[./]u_gate_([a-z0-9]+)[./]} $name -> gate]} {
        set prefix $gate
    } elseif {[regexp {u_lane[./]([a-z]+[0-9]?)_} $name -> prefix]} {
    } elseif {[regexp {u_lane[./]} $name]} {
        return lane_other
    } else {
        set prefix ""
    }
    if {$prefix ne ""} {
        switch -- $prefix {
            a   { return W }
            r   { return A }
            rd  { return R }
            i1  { return R }
            i2  { return I1 }
            i3  { return I2 }
            p1  { return I3 }
            p2  { return P1 }
            w   { return P2 }
            default { return lane_$prefix }
        }
    }
    foreach {pattern group} {
        u_fill fill_selector
        u_packer packer
        u_loader loader
        u_dispatcher dispatcher
        u_ring ring
    } {
        if {[string first $pattern $name] >= 0} {
            return $group
        }
    }
    return other
}

proc report_stage_slack {file {threshold 0.0}} {
    set worst [dict create]
    set count [dict create]
    set under [dict create]
    set worst_pin [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        error "report_stage_slack: no timing paths found"
    }
    foreach path_end $ends {
        set pin [get_full_name [$path_end pin]]
        set slack [sta::format_time [$path_end slack] 3]
        set group [stage_of_endpoint $pin]
        dict incr count $group
        if {$slack < $threshold} {
            dict incr under $group
        }
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
            dict set worst_pin $group $pin
        }
    }
    set order {I1 I2 I3 P1 P2 W A R lane_other fill_selector packer loader dispatcher ring other}
    set channel [open $file w]
    puts $channel [format "%-14s %10s %9s %9s  %s" group worst_ps endpoints under worst_endpoint]
    foreach group [concat $order [lsort [dict keys $worst]]] {
        if {![dict exists $worst $group] || [info exists shown($group)]} {
            continue
        }
        set shown($group) 1
        set n_under [expr {[dict exists $under $group] ? [dict get $under $group] : 0}]
        puts $channel [format "%-14s %10.1f %9d %9d  %s" $group [dict get $worst $group] \
                           [dict get $count $group] $n_under [dict get $worst_pin $group]]
    }
    puts $channel "endpoints [llength $ends], threshold $threshold ps"
    close $channel
}
