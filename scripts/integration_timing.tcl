# ==============================================================================
# integration_timing.tcl : integration timing figures of a sign-off run
# ==============================================================================

# Run folder, mode and corner
set run    $::env(CAB_RUN)
set mode   $::env(CAB_MODE)
set corner $::env(CAB_CORNER)
set design $::env(DESIGN_NAME)

# Output lines
proc fail {message} {
  puts "INTEG FAIL $::mode $::corner: $message"
  exit 1
}

proc figure {name item value} {
  puts "INTEG $name $item $::mode $::corner $value"
}

# ------------------------------------------------------------------------------
# Inputs of the sign-off command
# ------------------------------------------------------------------------------
source scripts/read_signoff_run.tcl

# ------------------------------------------------------------------------------
# Registers, macros and ports
# ------------------------------------------------------------------------------
# Registers are the flip-flops and latches, without the clock gates. The
# macros are the instances of LEF blocks and are counted apart.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set registers {}
set register_names {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macro_masters && ![get_property $cell is_clock_gate]} {
    lappend registers $cell
    dict set register_names [get_full_name $cell] 1
  }
}
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
}
if {![llength $registers] || ![llength $macros]} {
  fail "[llength $registers] registers and [llength $macros] macros found"
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# ------------------------------------------------------------------------------
# Hold by kind of path
# ------------------------------------------------------------------------------
proc worst_slack_of {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' not read"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc picoseconds {value {sign +}} {
  format %${sign}.1f [expr {$value * 1000.0}]
}

foreach {kind from to} [list \
    in2reg  $inputs    $registers \
    reg2reg $registers $registers \
    reg2out $registers $outputs] {
  set worst [worst_slack_of [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]]
  if {$worst eq ""} {
    fail "no hold path of kind $kind"
  }
  figure hold $kind [picoseconds $worst]
}

# Hold into the macros, from any start
set worst [worst_slack_of [find_timing_paths -path_delay min -to $macros -group_path_count 1]]
if {$worst eq ""} {
  fail "no hold path into the macros"
}
figure hold macro [picoseconds $worst]

# ------------------------------------------------------------------------------
# Reset recovery
# ------------------------------------------------------------------------------
# Each reset reaches only the asynchronous pins of its synchronizers and
# their copies. Its hold side is a false path, so removal reads "none" where
# the constraints leave it untimed.
set async_pins [all_registers -async_pins]
foreach reset {rst_n presetn} {
  set port [get_ports -quiet $reset]
  if {![llength $port] || ![llength $async_pins]} {
    fail "no port $reset or no asynchronous pin"
  }
  set ends [find_timing_paths -path_delay max -from $port -to $async_pins \
              -group_path_count 1000 -endpoint_path_count 1]
  set worst [worst_slack_of $ends]
  if {$worst eq ""} {
    fail "no recovery path from $reset"
  }
  figure recovery $reset [picoseconds $worst]
  figure recovery_flops $reset [llength $ends]

  # Removal
  set worst [worst_slack_of [find_timing_paths -path_delay min -from $port -to $async_pins \
                               -group_path_count 1000 -endpoint_path_count 1]]
  figure removal $reset [expr {$worst eq "" ? "none" : [picoseconds $worst]}]
}

# ------------------------------------------------------------------------------
# Clock arrival on clk
# ------------------------------------------------------------------------------
# Each pin's rising-edge arrival is taken midway between its early and late
# arrival, as the port budgets take it. The mean of the port budgets leaves
# the macros out, so their clock pins are given apart. The lockup latch,
# which opens on the falling edge, is left out.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "arrival at [get_full_name $pin] not read"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return $times
}

proc arrival_figures {item times} {
  if {![llength $times]} {
    fail "no $item pin on clk"
  }
  set sorted [lsort -real $times]
  figure arrival_min   $item [picoseconds [lindex $sorted 0] {}]
  figure arrival_max   $item [picoseconds [lindex $sorted end] {}]
  figure arrival_mean  $item [picoseconds [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] {}]
  figure arrival_count $item [llength $times]
}

if {![llength [get_clocks -quiet clk]]} {
  fail "no clock clk"
}
# A pin that two clocks reach has no single arrival, so it fails the run.
proc on_clk {pin} {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" in $clocks && [llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by $clocks"
  }
  expr {$clocks eq "clk"}
}

# Register and macro clock pins
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[dict exists $register_names [get_full_name [get_cells -of_objects $pin]]] && [on_clk $pin]} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[on_clk $pin]} {
    lappend macro_pins $pin
  }
}
arrival_figures registers [arrivals $register_pins]
arrival_figures macro_pins [arrivals $macro_pins]

puts "INTEG DONE"
