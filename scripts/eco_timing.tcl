# ==============================================================================
# eco_timing.tcl : ECO paths and clock leaf in a sign-off run
# ==============================================================================

# Run folder, mode and corner
set run    $::env(CAB_RUN)
set mode   $::env(CAB_MODE)
set corner $::env(CAB_CORNER)
set design $::env(DESIGN_NAME)
set flop   $::env(CAB_ECO_FLOP)
set nets   $::env(CAB_ECO_NETS)
set leaf_of $::env(CAB_LEAF_OF)

proc fail {message} {
  puts "ECO FAIL $::mode $::corner: $message"
  exit 1
}

proc figure {name item value} {
  puts "ECO $name $item $::mode $::corner $value"
}

proc picoseconds {value {sign +}} {
  format %${sign}.1f [expr {$value * 1000.0}]
}

# ------------------------------------------------------------------------------
# Inputs of the sign-off command
# ------------------------------------------------------------------------------
source scripts/read_signoff_run.tcl

# Arrivals are read as properties below, which needs the timing graph built
# first; the worst slack builds it.
figure worst_slack design [picoseconds [worst_slack -[expr {$corner eq "FF" ? "min" : "max"}]]]

# ------------------------------------------------------------------------------
# Paths through the ECO's nets
# ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, none at the typical; a
# net that the netlist lacks (the base) is reported as absent.
proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' not read"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach net [expr {$corner eq "TT" ? {} : $nets}] {
  if {![llength [get_nets -quiet $net]]} {
    figure path $net absent
    continue
  }
  set kind [expr {$corner eq "FF" ? "min" : "max"}]
  set slack [worst [find_timing_paths -path_delay $kind -through [get_nets $net] -group_path_count 1]]
  set label [expr {$kind eq "max" ? "setup" : "hold"}]
  figure $label $net [expr {$slack eq "" ? "untimed" : [picoseconds $slack]}]
}

# ------------------------------------------------------------------------------
# Clock leaf of the register block
# ------------------------------------------------------------------------------
# The leaf is the clock net at CAB_LEAF_OF; its sinks' arrivals are taken
# midway between early and late, as the port budgets take them.
set reference [get_pins -quiet $leaf_of]
if {![llength $reference]} {
  fail "no pin $leaf_of"
}
set leaf [get_nets -of_objects $reference]
set driver [get_pins -of_objects $leaf -filter "direction == output"]
set sinks [get_pins -of_objects $leaf -filter "direction == input"]
set times {}
set slews {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set slew  [get_property $pin slew_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $slew]} {
    fail "arrival or slew at [get_full_name $pin] not read"
  }
  lappend times [expr {($early + $late) / 2.0}]
  lappend slews $slew
}
set times [lsort -real $times]
figure leaf [get_full_name $leaf] "driver [get_full_name $driver], [llength $sinks] sinks"
figure leaf_skew [get_full_name $leaf] [picoseconds [expr {[lindex $times end] - [lindex $times 0]}] {}]
figure leaf_slew_max [get_full_name $leaf] [picoseconds [tcl::mathfunc::max {*}$slews] {}]

set clock_pin [get_pins -quiet $flop/CLK]
if {[llength $clock_pin] && [llength [get_property $clock_pin clocks]]} {
  figure flop_slew $flop [picoseconds [get_property $clock_pin slew_max_rise] {}]
  figure flop_arrival $flop [picoseconds [get_property $clock_pin arrival_max_rise] {}]
  set hold [worst [find_timing_paths -path_delay min -to [get_cells $flop] -group_path_count 1]]
  set setup [worst [find_timing_paths -path_delay max -to [get_cells $flop] -group_path_count 1]]
  if {$corner eq "FF"} {
    figure flop_hold $flop [expr {$hold eq "" ? "untimed" : [picoseconds $hold]}]
  } elseif {$corner eq "SS"} {
    figure flop_setup $flop [expr {$setup eq "" ? "untimed" : [picoseconds $setup]}]
  }
} else {
  figure flop $flop "not clocked"
}

puts "ECO DONE"
