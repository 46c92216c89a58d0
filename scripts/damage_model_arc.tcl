lassign $argv input output pin related_pin timing_type delta
if {$input eq ""} {
  puts stderr "usage: tclsh scripts/damage_model_arc.tcl MODEL.lib \[COPY.lib \[PIN \[RELATED_PIN \[TIMING_TYPE \[PS\]\]\]\]\]"
  exit 2
}

# Without a copy the model is changed in place.
if {$output eq ""} {
  set output $input
}
foreach {name default} {pin result_tvalid related_pin clk_core timing_type rising_edge delta 50} {
  if {[set $name] eq ""} {
    set $name $default
  }
}

proc shift_values {line delta} {
  set shifted ""
  set start 0
  foreach range [regexp -all -inline -indices {"[-0-9.eE+, ]+"} $line] {
    lassign $range first last
    set values [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ","]
    append shifted [string range $line $start [expr {$first - 1}]]
    append shifted "\"[join [lmap value $values {format %.2f [expr {[string trim $value] + $delta}]}] ,]\""
    set start [expr {$last + 1}]
  }
  append shifted [string range $line $start end]
}

set stream [open $input]
set lines [split [read $stream] "\n"]
close $stream

# ARC TABLES
# The delays of a delay arc or the constraints of a check, in every timing
# group of the pin with that related pin and type. Slews stay as they are.
set tables {cell_rise cell_fall rise_constraint fall_constraint}
set depth 0
set pin_depth 0
set timing_depth 0
set table_depth 0
set groups 0
set values 0
set damaged {}
foreach line $lines {
  if {$pin_depth == 0 && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name eq $pin} {
    set pin_depth [expr {$depth + 1}]
  } elseif {$pin_depth > 0 && $timing_depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_depth [expr {$depth + 1}]
    set related ""
    set type ""
  } elseif {$timing_depth > 0 && $table_depth == 0} {
    regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
    regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type
    if {[regexp {^\s*([a-z_]+)\s*\(.*\{} $line -> table] && $table in $tables
        && $related eq $related_pin && $type eq $timing_type} {
      set table_depth [expr {$depth + 1}]
      incr groups
    }
  }

  if {$table_depth > 0 && [regexp {"[-0-9.eE+, ]+"} $line]} {
    foreach quoted [regexp -all -inline {"[-0-9.eE+, ]+"} $line] {
      incr values [llength [split $quoted ","]]
    }
    set line [shift_values $line $delta]
  }
  lappend damaged $line

  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  foreach level {table_depth timing_depth pin_depth} {
    if {[set $level] > 0 && $depth < [set $level]} {
      set $level 0
    }
  }
}

if {$values == 0} {
  puts stderr "$input: no $timing_type table of $pin related to $related_pin"
  exit 1
}
set stream [open $output w]
puts -nonewline $stream [join $damaged "\n"]
close $stream
puts "$output: $related_pin to $pin ($timing_type), $values values in $groups tables moved by $delta ps"
