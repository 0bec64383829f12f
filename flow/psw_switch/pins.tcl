# edge pin depth
# At the default depth (0.084 um on M4, 0.069 um on M6) the top's router could not put a via on a
# west or east pin without reaching into the abstract's obstruction: the eighth pass's top ended with
# 14 shorts and 6 end-of-line keep-outs there, and LVS found four of them. At 0.4 um a via on M4
# or M6 lies inside the pin, and the pins still end 0.68 um short of the core.
set_pin_length -hor_length 0.4

lassign [ord::get_core_area] core_left core_bottom core_right core_top
set die_bottom [lindex [ord::get_die_area] 1]

# lane buffer outline
set macro_bottom $core_top
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
foreach lane {1 2} {
  set pair_left($lane) $core_right
  set pair_right($lane) $core_left
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "lane?$lane?.receiver.buffer.*" [string map {\\ {}} [$inst getName]]]} {
      set pair_left($lane) [expr {min($pair_left($lane), [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
      set pair_right($lane) [expr {max($pair_right($lane), [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
  }
}

# inbound lanes
# Lanes 1 and 2 enter over their own buffer pairs, lanes 0 and 3 beside the block.
set_io_pin_constraint -region top:0-$pair_left(1) -pin_names [get_ports fab0_in_*]
set_io_pin_constraint -region top:$pair_left(1)-$pair_right(1) -pin_names [get_ports fab1_in_*]
set_io_pin_constraint -region top:$pair_left(2)-$pair_right(2) -pin_names [get_ports fab2_in_*]
set_io_pin_constraint -region top:$pair_right(2)-* -pin_names [get_ports fab3_in_*]

# ports 1 and 2 from the south, each bit over its port's own pin
source $::env(PROJECT_ROOT)/flow/common/switch_face.tcl
proc switch_name {port name} {
  return "p${port}_[string range $name 3 end]"
}
foreach port {1 2} {
  place_switch_face [dict get $::switch_face_centres $port] $die_bottom "switch_name $port"
}

# ports 0 and 3 below the lane buffers
set_io_pin_constraint -region right:0-$macro_bottom -pin_names [get_ports p3_*]
set west {}
foreach port [get_ports *] {
  if {![string match {fab[0-3]_in_*} [get_full_name $port]] && ![string match {p[1-3]_*} [get_full_name $port]]} {
    lappend west $port
  }
}
set_io_pin_constraint -region left:0-$macro_bottom -pin_names $west
