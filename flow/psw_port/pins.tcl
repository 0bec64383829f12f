# link side
set_io_pin_constraint -region bottom:* -pin_names [get_ports link_*]

# switch, fabric, configuration, clock and scan side
set north {}
foreach port [get_ports *] {
  if {![string match link_* [get_full_name $port]]} {
    lappend north $port
  }
}
set_io_pin_constraint -region top:* -pin_names $north
