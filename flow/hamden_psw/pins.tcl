set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# columns of the port partitions, widened to the middle of each channel
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psw_port"} {
        set box [$inst getBBox]
        dict set columns [$inst getName] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set names [lsort [dict keys $columns]]

# links south under their port, fabric lanes north above it
foreach name $names {
    set lane [lsearch $names $name]
    lassign [dict get $columns $name] left right
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names [get_ports link${lane}_*]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$left - 4.0}] [expr {$right + 4.0}]] -pin_names [get_ports fab${lane}_*]
}

# register access, interrupt, clocks, resets and scan west
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axi_* irq clk axi_clk rst_n axi_rst_n scan_*}]
