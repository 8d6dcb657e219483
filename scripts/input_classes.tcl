# ==============================================================================
# input_classes.tcl : input ports of a sign-off run by class
# ==============================================================================
# For each class of input port at one corner and mode of a sign-off run: the
# worst slack (setup at SS and TT, hold at FF), the hold cells on each port's
# worst path, and the mean clock arrival at the registers that the ports
# reach. Environment: CAB_RUN, CAB_MODE, CAB_CORNER, DESIGN_NAME.

set run    $::env(CAB_RUN)
set mode   $::env(CAB_MODE)
set corner $::env(CAB_CORNER)
set design $::env(DESIGN_NAME)

proc fail {message} {
  puts "INPUTS FAIL $::mode $::corner: $message"
  exit 1
}

source scripts/read_signoff_run.tcl

set kind [expr {$corner eq "FF" ? "min" : "max"}]
set classes {
  {H2D Data}  {h2d_data_*}
  {H2D Req}   {h2d_req_*}
  {H2D Rsp}   {h2d_rsp_*}
  {D2H}       {d2h_*}
  {AXI}       {axi_*}
  {APB}       {apb_*}
  {test}      {test_*}
}

foreach {class pattern} $classes {
  set worst ""
  set worst_port ""
  set holds 0
  set ports 0
  set arrivals {}
  foreach port [get_ports -quiet -filter "direction == input" $pattern] {
    set path [lindex [find_timing_paths -from $port -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} continue
    incr ports
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' of [get_full_name $port] not read"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match hold*/Y [get_full_name $pin]]} {
        incr holds
      }
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path endpoint]] \
                     -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      set arrival [get_property [lindex $clock_pin 0] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  if {!$ports} {
    puts [format "INPUTS %-9s %-5s %-2s no timed path" $class $mode $corner]
    continue
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals] : 0}]
  puts [format "INPUTS %-9s %-5s %-2s %s %+7.1f ps at %-22s %4d ports %5d hold cells, clock %.1f ps at %d registers" \
          $class $mode $corner [expr {$kind eq "max" ? "setup" : "hold "}] [expr {$worst * 1000.0}] $worst_port \
          $ports $holds [expr {$mean * 1000.0}] [llength $arrivals]]
}
puts "INPUTS DONE"
