lassign $argv job_dir netlist stages libraries
set removed_ports [lrange $argv 4 end]

# eqcheck refuses inputs in its working folder and paths through links, so the job is
# written to the real folder and its inputs one folder below.
set job_dir [file normalize $job_dir]
file mkdir $job_dir/in

# NETLIST
# Outputs that layout rewires (scan_out once the chains are stitched) are taken off the
# copy, as --remove-port takes them off the reference.
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed_ports {
    regexp -indices {module\s+\S+\s*\([^;]*\);} $text header
    set head [string range $text 0 [lindex $header 1]]
    regsub "\[,\\s\]+\\m$port\\M" $head "" head
    set text "$head[string range $text [expr {[lindex $header 1] + 1}] end]"
    set output "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {[regexp "\\mwire(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text]} {
        regsub $output $text "" text
    } else {
        regsub $output $text "wire\\1 $port;" text
    }
}
set channel [open $job_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

file delete -force $job_dir/in/stages
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages $job_dir/in/stages
}

# REGISTER LADDER
# The ladder of the synthesis stages names each RTL register's flop in the
# synthesized netlist. A later netlist can keep an older name for the same
# RTL register (a metal-only ECO keeps the instance whose reset suffix the new
# synthesis changed), and an unguided search then depends on the thread
# count and can end undecided. Each such row is renamed to the netlist's flop
# of the same RTL register. The hints guide the search only, so the claim
# stays the same.
if {[file exists $job_dir/in/stages/ladder.txt]} {
    set flops {}
    foreach {- name} [regexp -all -inline -line {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(} $text] {
        dict set flops $name 1
    }
    set by_register {}
    dict for {name -} $flops {
        if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name - register]} {
            dict lappend by_register $register $name
        }
    }
    set channel [open $job_dir/in/stages/ladder.txt]
    set rows [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set renamed 0
    set unmatched {}
    set output {}
    foreach row $rows {
        set fields [split $row "\t"]
        if {[string index $row 0] ne "#" && [llength $fields] >= 3 && [lindex $fields 1] eq "kept" \
                && ![dict exists $flops [lindex $fields 2]]} {
            set partners [expr {[dict exists $by_register [lindex $fields 0]] ? [dict get $by_register [lindex $fields 0]] : {}}]
            if {[llength $partners] == 1} {
                lset fields 2 [lindex $partners 0]
                set row [join $fields "\t"]
                incr renamed
            } else {
                lappend unmatched [lindex $fields 0]
            }
        }
        lappend output $row
    }
    file delete $job_dir/in/stages/ladder.txt
    set channel [open $job_dir/in/stages/ladder.txt w]
    puts $channel [join $output "\n"]
    close $channel
    puts "equivalence: ladder rows renamed to the netlist's flops: $renamed"
    puts "equivalence: ladder rows with no flop of that register in the netlist: [llength $unmatched]"
    foreach register [lrange $unmatched 0 9] {
        puts "  $register"
    }
}

# JOB
set channel [open $libraries]
set liberty [lmap path [split [string trim [read $channel]] "\n"] { string cat ' [file normalize $path] ' }]
close $channel

set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'fxe'"
puts $job "verilog_design2_top: 'fxe'"
puts $job "liberty_files: \[[join $liberty {, }]\]"
puts $job "mode: replace"

# The proof runs with golden_x free, so the netlist has to agree whatever an x
# of the reference holds. A finding of an x, an undriven net or a full or
# parallel case would need dont_care, which lets any value pass there, so the
# job stops and names the finding instead of weakening the proof.
set golden_x free
if {![file exists $job_dir/in/ref.findings]} {
    puts stderr "equivalence: no findings file from the reference"
    exit 1
}
set channel [open $job_dir/in/ref.findings]
set weakening {}
foreach line [split [read $channel] "\n"] {
    if {[lindex [split $line " "] 0] in {x z undriven full_case parallel_case}} {
        lappend weakening $line
    }
}
close $channel
if {[llength $weakening] > 0} {
    puts stderr "equivalence: the reference holds constructs that need golden_x dont_care:"
    foreach line $weakening {
        puts stderr "  $line"
    }
    exit 1
}
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_ring'\]"
# The glitch rule is off because of the second clock, so glitches and crossings are left to
# the crossing check of sign-off.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[file isdirectory $job_dir/in/stages]} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
