package require json

lassign $argv views_dir report_file pnr_build
set run_name [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : ""}]

proc sha256 {path} {
  if {![file exists $path]} {
    error "manifest: no file $path"
  }
  return [lindex [exec sha256sum $path] 0]
}

# SIGN-OFF RUN
# The views count only if the sign-off report passed on the DEF and GDS that
# they were built from.
if {![file exists $report_file]} {
  error "manifest: no sign-off report $report_file"
}
set stream [open $report_file]
set report [json::json2dict [read $stream]]
close $stream
if {[dict get $report verdict] ne "PASS"} {
  error "manifest: the sign-off report's verdict is [dict get $report verdict], not PASS"
}
foreach name {final.def final.gds} {
  set key $pnr_build/$name
  if {![dict exists $report inputs $key]} {
    error "manifest: the sign-off report did not read $key"
  }
  if {[dict get $report inputs $key] ne [sha256 $key]} {
    error "manifest: $key differs from the one that the sign-off report judged"
  }
}

# COMMIT
set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain --untracked-files=no]
set state [expr {$changed eq "" ? "clean" : "with uncommitted changes"}]

# SRAM CELLS
# The masters that the netlist instantiates.
set stream [open $views_dir/fxe.v]
set srams [lsort -unique [regexp -all -inline -line {^\s*fakeram\S*} [read $stream]]]
close $stream
set srams [lmap name $srams {string trim $name}]

# VIEWS
# The views of releases 2.1 to 5.1 time scan_en, which those of releases 1.0
# to 1.2 hold constant.
set stream [open $views_dir/work/scan_en_timed.txt]
set scan_en_timed [expr {[string trim [read $stream]] eq "1"}]
close $stream
set views {
  fxe.gds          layout            -   -     {SRAM cells SRAMS are empty: the kit has no SRAM layout, and the top merges it}
  fxe.lef          abstract          -   -     {class BLOCK, M1 to M8 obstructed, VDD and VSS as M9 pins}
  fxe.v            netlist           -   -     {routed, taps and fill left out}
  fxe_SS.spef      parasitics        SS  -     {one extraction, the platform has a single set of rules}
  fxe_TT.spef      parasitics        TT  -     {same extraction}
  fxe_FF.spef      parasitics        FF  -     {same extraction}
  fxe.sdc          constraints       -   func  {port budgets against their reference pins, no driving cells}
  fxe_shift.sdc    constraints       -   shift {port budgets against their reference pins, no driving cells}
  fxe_SS.lib       timing            SS  func  {library fxe_SS, cell fxe, SCAN_FUNC}
  fxe_TT.lib       timing            TT  func  {library fxe_TT, cell fxe, SCAN_FUNC}
  fxe_FF.lib       timing            FF  func  {library fxe_FF, cell fxe, SCAN_FUNC}
  fxe_shift_SS.lib timing            SS  shift {library fxe_shift_SS, cell fxe, SCAN_SHIFT}
  fxe_shift_TT.lib timing            TT  shift {library fxe_shift_TT, cell fxe, SCAN_SHIFT}
  fxe_shift_FF.lib timing            FF  shift {library fxe_shift_FF, cell fxe, SCAN_SHIFT}
  fxe_slice.rpt    {slice placement} -   -     {per register group, from the routed database}
}

set figures [dict get $report figures]
puts "fxe hand-off views"
puts ""
puts "commit      $commit ($state)"
if {$run_name ne ""} {
  puts "sign-off    run $run_name, verdict PASS, release [expr {[dict get $report release] ? "yes" : "no"}], signoff [dict get $report version]"
} else {
  puts "sign-off    verdict PASS, release [expr {[dict get $report release] ? "yes" : "no"}], signoff [dict get $report version]"
}
puts [format "            setup %+.1f ps at SS, hold %+.1f ps at FF, power %.1f mW (estimate)" \
  [expr {1000 * [dict get $figures setup_slack_ns]}] [expr {1000 * [dict get $figures hold_slack_ns]}] \
  [dict get $figures power_mw]]
puts "layout      $pnr_build/final.def [string range [sha256 $pnr_build/final.def] 0 15]"
puts ""
puts [format "%-16s %-16s %-6s %-6s %-16s %s" file kind corner mode sha256 note]
foreach {name kind corner mode note} $views {
  set note [string map [list SRAMS [join $srams ", "] \
    SCAN_FUNC [expr {$scan_en_timed ? "scan_en timed on clk_core" : "scan_en held at 0"}] \
    SCAN_SHIFT [expr {$scan_en_timed ? "scan_en timed on clk_core" : "scan_en held at 1"}]] $note]
  puts [format "%-16s %-16s %-6s %-6s %-16s %s" $name $kind $corner $mode \
    [string range [sha256 $views_dir/$name] 0 15] $note]
}
