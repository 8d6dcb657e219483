# ==============================================================================
# port_swap.tcl : input paths short of setup, buffers to SLVT
# ==============================================================================
# Sourced by eco.tcl in the functional mode, with both corners loaded on
# extracted wires, where CAB_ECO_PORT_SETUP is set.
#
# Input ports get no reconvergence credit, so their paths pay the derates on
# the whole clock latency, and their hold padding costs setup at the slow
# corner. Where an input's worst path at the slow corner has less than
# CAB_ECO_PORT_SETUP ps, the buffers and delay cells on it are set to SLVT
# one at a time, from the port inward, and a change is kept only if every path
# through the cell keeps CAB_ECO_HOLD_MARGIN ps of hold at the fast corner.
# Flavors of one cell share their layout, so no wire changes.

set setup_target $::env(CAB_ECO_PORT_SETUP)
set hold_floor   $::env(CAB_ECO_HOLD_MARGIN)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]

proc worst_path {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1] 0
}

proc hold_through {inst corner} {
  set pins [get_pins -quiet [get_name $inst]/* -filter "direction == output"]
  set path [worst_path -through $pins -path_delay min -corner $corner]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

set swapped 0
set refused 0
set ports 0
foreach port [all_inputs] {
  if {[get_name $port] in {clk pclk}} continue
  set tried {}
  set counted 0
  while {1} {
    set path [worst_path -from $port -path_delay max -corner $slow]
    if {$path eq "" || [get_property $path slack] >= $setup_target} break
    if {!$counted} {
      incr ports
      set counted 1
    }

    # The first buffer or delay cell on the path that is not yet SLVT
    set next ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^((BUF|HB)\w+_ASAP7_75t_)(R|L)$} $master -> stem] && [lsearch -exact $tried [get_name $inst]] < 0} {
        set next [list $inst $master ${stem}SL]
        break
      }
    }
    if {$next eq ""} break
    lassign $next inst master faster
    lappend tried [get_name $inst]

    replace_cell $inst $faster
    if {[hold_through $inst $fast] < $hold_floor} {
      replace_cell $inst $master
      incr refused
    } else {
      incr swapped
    }
  }
}
utl::info FLW 964 "eco: $ports inputs under $setup_target ps of setup, $swapped cells set to SLVT, $refused left for hold"

# The worst input path after the swaps, and hold at the fast corner
set path [lindex [find_timing_paths -from [all_inputs] -path_delay max -corner $slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
if {$path ne ""} {
  utl::info FLW 965 [format "eco: worst input path %.2f ps at %s, to %s" [get_property $path slack] $slow \
                       [get_full_name [get_property $path endpoint]]]
}
