# move one link pin from the south edge to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[string match link_rx_data* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x [$box xMin]
                set width [expr {[$box xMax] - $x}]
                set height [expr {[$box yMax] - [$box yMin]}]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
            }
        }
        break
    }
}
