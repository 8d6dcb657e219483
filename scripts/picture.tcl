# ==============================================================================
# picture.tcl : floorplan picture of the latest layout
# ==============================================================================
# openroad draws from the DEF with the kit's LEFs, since it cannot read the
# router's own database. The display controls and labels need -gui, and
# without -exit an error would leave the offscreen GUI waiting for ever.

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $lef_dir/fakeregfile_128x64.lef

set results $::env(CAB_RESULTS)
foreach stage {6_final 5_route 3_place 2_floorplan} {
  if {[file exists $results/$stage.def]} {
    break
  }
}
read_def $results/$stage.def

set block [ord::get_db_block]
set die   [$block getDieArea]
set left   [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right  [ord::dbu_to_microns [$die xMax]]
set top    [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------
# Every wire goes dark grey, so that the highlights below carry the picture.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  gui::set_display_controls "Layers/[$layer getName]" color "#383838"
}

gui::set_display_controls "Nets/Power"               visible false
gui::set_display_controls "Nets/Ground"              visible false
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Misc/Instances/Names"     visible false
gui::set_display_controls "Misc/Instances/Pins"      visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Regions"             visible false

# The pin markers are hidden because they merge into grey bands along the
# edges. The pins are drawn again by their highlight further down.
gui::set_display_controls "Shape Types/Pins"         visible false

# ------------------------------------------------------------------------------
# Image frame
# ------------------------------------------------------------------------------
set width_px  1200
set margin    [expr {0.12 * ($top - $bottom)}]
set side      [expr {0.18 * ($top - $bottom)}]
set frame     [list [expr {$left - $side}] [expr {$bottom - $margin}] \
                    [expr {$right + $side}] [expr {$top + $margin}]]
set um_per_px [expr {($right - $left + 2 * $side) / $width_px}]

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------
# Pattern on the instance name, label and highlight group (0 green, 1 yellow,
# 2 cyan, 3 magenta, 5 dark green, 7 blue).
set roles {
  {gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_rob(\d)_mem}  {ROB L\1 b\2}  7
  {gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_mb_mem}       {MB L\1}       0
  {u_mask_mem}                                      {MASK}         5
  {u_read_order\.u_queue_mem}                       {RD ORD}       3
  {u_write_order\.u_queue_mem}                      {WR ORD}       3
  {u_desc_data_mem}                                 {DESC DATA}    2
  {u_desc_rsp_mem}                                  {DESC RSP}     2
}

set label_size 9
set line_pitch [expr {1.5 * $label_size * $um_per_px}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]

  # A macro of no known role keeps the name of its wrapper.
  set label [lindex [split [regsub {\.u_macro$} $name {}] .] end]
  set group 1
  foreach {pattern role role_group} $roles {
    if {[regsub ".*${pattern}.*" $name $role label]} {
      set group $role_group
      break
    }
  }
  gui::highlight_inst $name $group

  set box   [$inst getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set lines [split $label " "]
  set y     [expr {$y + 0.5 * ([llength $lines] - 1) * $line_pitch}]
  foreach line $lines {
    add_label -position [list $x $y] -anchor center -color white -size $label_size $line
    set y [expr {$y - $line_pitch}]
  }
}
if {$macros == 0} {
  error "no macro in $results/$stage.def"
}

# ------------------------------------------------------------------------------
# Tracker
# ------------------------------------------------------------------------------
# A derivative's top holds the bridge as u_bridge, so its names carry that
# prefix.
select -type Inst -name "*u_tracker.*" -highlight 6

# Label at the centre of its cells
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_bridge\.)?u_tracker\.} [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
if {$count > 0} {
  set position [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                     [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
  add_label -position $position -anchor center -color white -size 14 TRACKER
}

# The snoop search copies, which the floorplan check holds to their reach
# from the h2d_req_addr pins
select -type Inst -name "*u_tracker.snoop_search_line*" -highlight 2

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
select -type Inst -name "spare_*" -highlight 1

# Spares that an ECO has used, and the nets that it rewired, in red, with
# the cluster's name beside them
proc read_names {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set file [open $::env($variable)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}
set labelled {}
foreach name [read_names CAB_ECO_SPARES] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in $results/$stage.def"
  }
  gui::highlight_inst $name 4
  regexp {^spare_(c\d+)_} $name -> cluster
  if {$cluster ni $labelled} {
    lappend labelled $cluster
    set box [$inst getBBox]
    add_label -position [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
      -anchor "bottom left" -color red -size 11 "ECO $cluster"
  }
}
foreach name [read_names CAB_ECO_NETS] {
  select -type Net -name $name -highlight 4
}

# ------------------------------------------------------------------------------
# Pin groups by edge
# ------------------------------------------------------------------------------
# Pin name prefix and interface. Clock and reset pins add no name of their own,
# and a pin of no listed prefix is named by its bus.
set interfaces {
  axi_     AXI
  d2h_     CXL.cache
  h2d_     CXL.cache
  apb_     APB
  pclk     APB
  presetn  APB
  test_    test
  clk      {}
  rst_n    {}
}

array set names {north {} south {} east {} west {}}
array set low   {}
array set high  {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bus [regsub {\\?\[\d+\\?\]$} [$bterm getName] {}]
  if {$bus ni $buses} {
    lappend buses $bus
  }

  set box [$bterm getBBox]
  set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$top - $y}] north [expr {$y - $bottom}] south \
                      [expr {$right - $x}] east [expr {$x - $left}] west]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set along [expr {$edge in {north south} ? $x : $y}]
  if {![info exists low($edge)]} {
    set low($edge)  $along
    set high($edge) $along
  }
  set low($edge)  [expr {min($low($edge), $along)}]
  set high($edge) [expr {max($high($edge), $along)}]

  set interface $bus
  foreach {prefix listed} $interfaces {
    if {[string match ${prefix}* $bus]} {
      set interface $listed
      break
    }
  }
  if {$interface ne {} && $interface ni $names($edge)} {
    lappend names($edge) $interface
  }
}

foreach bus $buses {
  select -type BTerm -name "${bus}*" -highlight 1
}

set pin_size  12
set clearance [expr {0.5 * $margin}]
foreach edge [array names low] {
  if {$names($edge) eq {}} {
    continue
  }
  set middle [expr {($low($edge) + $high($edge)) / 2}]
  switch $edge {
    north {set position [list $middle [expr {$top + $clearance}]];    set anchor center}
    south {set position [list $middle [expr {$bottom - $clearance}]]; set anchor center}
    east  {set position [list [expr {$right + 1.0}] $middle];        set anchor {left center}}
    west  {set position [list [expr {$left - 1.0}] $middle];         set anchor {right center}}
  }
  add_label -position $position -anchor $anchor -color yellow -size $pin_size \
    [join $names($edge) /]
}

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------
# Selecting also highlights, and the selection colour would cover the groups.
gui::clear_selections
save_image -area $frame -width $width_px $::env(CAB_PICTURE)
puts "picture of $stage in $::env(CAB_PICTURE): $macros macros, $count tracker cells"
