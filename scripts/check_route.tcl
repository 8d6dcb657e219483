# ==============================================================================
# check_route.tcl : routed design against router rules, wiring and slack
# ==============================================================================
# Reads the routed database named by CAB_DB, the constraints of the mode
# CAB_MODE (constraints/MODE.sdc, with the tree built) and the flow's settings
# from the environment. The router's rules and the wiring are checked where
# CAB_ROUTING_CHECKS is 1; slack always, at each corner. Prints one line per
# item and exits 1 if an item fails that signoff/pending does not list.

set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
# The flow's slow and fast corners, and the typical one at which the
# sign-off command bounds clock-pin slew.
set corners [concat $::env(CORNERS) typical]
define_corners {*}$corners
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(TC_NLDM_DFF_LIB_FILE) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $library
}
read_db $::env(CAB_DB)

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads as it is sourced: the wires are extracted first, and again after,
# since the timer keeps the nets' reduced models from the first reading.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set mode $::env(CAB_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Pending items
# ------------------------------------------------------------------------------
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and
# ITEM; a key without an item covers the whole check.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    set parts [split $key :]
    if {[llength $parts] >= 2} {
      lappend pending $parts
    }
  }
  close $file
}

proc listed {check item} {
  foreach parts $::pending {
    lassign $parts name row_check row_item
    if {[string match $name $::design] && $row_check eq $check
        && ($row_item eq "" || [string match $row_item $item])} {
      return 1
    }
  }
  return 0
}

set failures 0
proc verdict {check item pass detail} {
  upvar #0 failures failures
  if {$pass} {
    set word pass
  } elseif {[listed $check $item]} {
    set word pending
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-8s %-34s %-7s %s" $check $item $word $detail]
}

if {$::env(CAB_ROUTING_CHECKS)} {
# ------------------------------------------------------------------------------
# Router rules
# ------------------------------------------------------------------------------
set report [file rootname $::env(CAB_DB)]_check_drc.rpt
file delete $report
drt::check_drc -output_file $report

set markers {}
if {[file exists $report]} {
  set file [open $report]
  set rule ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {violation type:\s*(.*)$} $line -> type]} {
      set rule [string map {" " _} [string trim $type]]
    } elseif {[regexp {on Layer\s+(\S+)} $line -> layer]} {
      dict incr markers "rules/$rule/$layer"
    }
  }
  close $file
}
if {[dict size $markers] == 0} {
  verdict routing rules 1 "no marker of the router's checker"
}
dict for {item count} $markers {
  verdict routing $item 0 "$count markers, listed in $report"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
# Every signal net with a driver and a load has wire, and the wire joins all
# of its pins.
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set joined [design_is_routed -verbose]
verdict routing opens [expr {[llength $unrouted] == 0 && $joined}] \
  [expr {[llength $unrouted] ? "[llength $unrouted] of $nets nets unrouted, first [lindex $unrouted 0]" \
                             : ($joined ? "all $nets signal nets routed and joined" : "wire leaves pins unjoined")}]

}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
foreach corner $corners {
  foreach {kind side} {setup -max hold -min} {
    set slack [worst_slack $side -corner $corner]
    verdict slack $kind/$mode/$corner [expr {$slack >= 0}] [format "worst %.1f ps" $slack]
  }
}

# ------------------------------------------------------------------------------
# Macro clock gates and macro inputs
# ------------------------------------------------------------------------------
# Each register-file port's clock gate is judged on its own: the setup and
# hold of its enable against its clock, at every corner. The hold at the
# macros' data, address and strobe pins is reported at every corner.
proc endpoint_slack {pins side corner} {
  with_output_to_variable text {
    report_checks -to $pins -path_delay $side -corner $corner -format end -digits 2
  }
  if {[regexp -line {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  if {[regexp -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> name slack]} {
    return $slack
  }
  return ""
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_*clk_gate.u_icg]
set gate_count 0
foreach gate $gates {
  set name [get_full_name $gate]
  if {![string match {*u_[rw]clk_gate.u_icg} $name]} continue
  incr gate_count
  set enable [get_pins $name/ENA]
  set line {}
  set pass 1
  foreach corner $corners {
    foreach {kind side} {setup max hold min} {
      set slack [endpoint_slack $enable $side $corner]
      if {$slack eq ""} {
        set pass 0
        lappend line "$kind/$corner not read"
      } else {
        if {$slack < 0} { set pass 0 }
        lappend line [format "%s/%s %+.1f" $kind $corner $slack]
      }
    }
  }
  regsub {\.u_icg$} $name {} short
  verdict gating $short $pass "[join $line {, }] ps"
}
verdict gating count [expr {$gate_count == 58}] "$gate_count register-file clock gates found, 58 expected"

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set macro_inputs {}
set macro_clocks {}
foreach pin [get_pins -of_objects $macros] {
  if {[get_property $pin direction] ne "input"} continue
  if {[string match *clk [get_property $pin name]]} {
    lappend macro_clocks $pin
  } else {
    lappend macro_inputs $pin
  }
}
if {[llength $macros] != 29} {
  verdict macro_hold count 0 "[llength $macros] register files found, 29 expected"
}
foreach corner $corners {
  set slack [endpoint_slack $macro_inputs min $corner]
  verdict macro_hold $mode/$corner [expr {$slack ne "" && $slack >= 0}] \
    [expr {$slack eq "" ? "not read" : [format "worst %.1f ps over %d macro input pins" $slack [llength $macro_inputs]]}]
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
# The SDC sets no limit on clock-path slew, so the worst slew at a clock pin
# in each mode and corner is reported. At the typical corner it is judged
# against the 60 ps that the sign-off command's clocks check allows on this
# kit, over the registers' clock pins and over the macros' and clock gates'
# clock pins.
set clock_pins [all_registers -clock_pins]
foreach pin [concat $macro_clocks [get_pins -of_objects $gates -filter "name == CLK"]] {
  if {[lsearch -exact $clock_pins $pin] < 0} {
    lappend clock_pins $pin
  }
}
set flop_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
    dict set flop_clocks [get_full_name $pin] 1
  }
}
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  set worst_flop 0.0
  set worst_flop_pin ""
  foreach pin $clock_pins {
    with_output_to_variable text { report_slews -corner $corner -digits 3 $pin }
    if {![regexp {\^\s*[-0-9.]+:([-0-9.]+)\s+v\s*[-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      verdict clock_slew $mode/$corner 0 "slew of [get_full_name $pin] not read"
      break
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $worst_flop && [dict exists $flop_clocks [get_full_name $pin]]} {
      set worst_flop $slew
      set worst_flop_pin [get_full_name $pin]
    }
  }
  set detail [format "worst %.1f ps at %s of %d clock pins; flip-flops %.1f ps at %s" \
                $worst $worst_pin [llength $clock_pins] $worst_flop $worst_flop_pin]
  if {$corner eq "typical"} {
    verdict clock_slew $mode/$corner [expr {$worst_pin ne "" && $worst <= 60.0}] "$detail, limit 60 ps"
  } else {
    puts [format "%-8s %-34s %-7s %s" clock_slew $mode/$corner info "$detail; the SDC sets no clock-path slew limit"]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "route check ($mode): $failures failed"
  exit 1
}
puts "route check ($mode): all passed or pending"
