set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition corners sit on a 1.728 x 2.16 um grid, a common multiple of the M3, M5 and M7
# pitches and the site width in x and of the row height and M4 pitch in y. The partitions'
# pins and rails then land on the top's tracks.
set grid_x 1.728
set grid_y 2.16
set strip 8.0
set channel 10.0
# The north band holds the fabric pipeline under the pins of lanes 1 and 2, about 0.9 um2 of cells
# for each of 6.4 bits per um of edge. The 8 um strip left 5.94 um of rows over the switch, which
# that filled to 98%.
set north_band 16.0

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# partitions by master
set ports {}
set switch ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "psw_port"} {
        lappend ports [$inst getName]
    } elseif {$master eq "psw_switch"} {
        set switch $inst
    }
}
set ports [lsort $ports]
if {[llength $ports] != 4 || $switch eq ""} {
    error "expected four psw_port and one psw_switch, found [llength $ports] ports and switch '$switch'"
}

set port_master [[$block findInst [lindex $ports 0]] getMaster]
set port_width [expr {double([$port_master getWidth]) / $dbu}]
set port_height [expr {double([$port_master getHeight]) / $dbu}]
set switch_width [expr {double([[$switch getMaster] getWidth]) / $dbu}]
set switch_height [expr {double([[$switch getMaster] getHeight]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ports in a row above the south strip
# The pitch is rounded down, so no channel is wider than 10 um.
set port_x [snap $strip $grid_x]
set port_y [snap $strip $grid_y]
set port_pitch [snap_down [expr {$port_width + $channel}] $grid_x]
set port_xs {}
foreach name $ports {
    set inst [$block findInst $name]
    set x [expr {$port_x + [lsearch $ports $name] * $port_pitch}]
    lappend port_xs $x
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($port_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# switch centred over ports 1 and 2
set centre [expr {([lindex $port_xs 1] + [lindex $port_xs 2] + $port_width) / 2.0}]
set switch_x [snap [expr {$centre - $switch_width / 2.0}] $grid_x]
set switch_y [snap_down [expr {$port_y + $port_height + $channel}] $grid_y]
$switch setOrient R0
$switch setLocation [expr {round($switch_x * $dbu)}] [expr {round($switch_y * $dbu)}]
$switch setPlacementStatus FIRM

# The switch's pins for ports 1 and 2 were placed for these port positions.
source $::env(PROJECT_ROOT)/flow/common/switch_face.tcl
foreach port {1 2} {
    set centre [expr {[lindex $port_xs $port] + $port_width / 2.0 - $switch_x}]
    if {abs($centre - [dict get $::switch_face_centres $port]) > 0.001} {
        error [format "port %d is centred at %.3f um in the switch's coordinates, where the switch's pins expect %.3f" \
            $port $centre [dict get $::switch_face_centres $port]]
    }
}

# M6 tracks on the switch's pins
# The 2.16 um grid is no multiple of the M6 pitch, so the switch's M6 pins on its east and west edges
# stood half a track off the top's M6 tracks, and the detailed router found no path to some of them
# (DRT-0255). The top's M6 tracks are moved in y onto the pins; no other partition has signal pins on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternX 0] x_origin x_count x_step
lassign [$m6_grid getGridPatternY 0] y_origin y_count y_step
set offsets {}
foreach iterm [$switch getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {$pin_layer eq $m6} {
            dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $y_origin) % $y_step}]
        }
    }
}
if {[dict size $offsets] == 0} {
    error "the switch has no signal pins on M6"
}
set shift [lindex [lsort -stride 2 -index 1 -integer -decreasing $offsets] 0]
set y_origin [expr {$y_origin + $shift}]
set y_count [expr {([$die yMax] - $y_origin) / $y_step + 1}]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX $x_origin $x_count $x_step
$m6_grid addGridPatternY $y_origin $y_count $y_step
puts "partitions: M6 tracks moved $shift nm in y onto [dict get $offsets $shift] of the switch's M6 pins (offsets and counts: $offsets)"

# The die is set in config.mk. Stop here if it no longer fits the partitions' outlines.
set east_strip [expr {$die_width - [lindex $port_xs 3] - $port_width}]
set north_strip [expr {$die_height - $switch_y - $switch_height}]
puts [format "partitions: port %.3f x %.3f, switch %.3f x %.3f, port channel %.3f, switch channel %.3f" \
    $port_width $port_height $switch_width $switch_height [expr {$port_pitch - $port_width}] \
    [expr {$switch_y - $port_y - $port_height}]]
puts [format "partitions: strips south %.3f west %.3f east %.3f north %.3f" $port_y $port_x $east_strip $north_strip]
if {$east_strip < $strip || $north_strip < $north_band} {
    error "die [format %.3f $die_width] x [format %.3f $die_height] is too small for the partitions"
}
if {$east_strip > $strip + $grid_x || $north_strip > $north_band + $grid_y} {
    error "die [format %.3f $die_width] x [format %.3f $die_height] leaves strips wider than planned"
}

# fabric pipeline north of the switch
# u_fabric_pipe is held in the band between the switch and the fabric pins. The outbound lanes of
# ports 1 and 2 cross the switch on M7 with no rows for repeaters, so their registers must stand at
# the pins and not anywhere along that wire.
set region [odb::dbRegion_create $block fabric_pipe]
odb::dbBox_create $region [$die xMin] [expr {round(($switch_y + $switch_height) * $dbu)}] [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region fabric_pipe]
foreach inst [$block getInsts] {
    if {[string match u_fabric_pipe.* [$inst getName]]} {
        $group addInst $inst
    }
}
# The scan flops have only QN, so an inverter follows each pipeline register. Those inverters join
# the group too, or the placer keeps them out of the band, far from the switch's pins.
set registers [$group getInsts]
foreach inst $registers {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[$other getGroup] eq "NULL" && [string match INV* [[$other getMaster] getName]]} {
                $group addInst $other
            }
        }
    }
}

# The pipeline's gates (valid gating, clock-gate enables) lost their module's name in synthesis. A
# gate joins the group when its outputs reach only the group, the top's pins or a partition.
proc band_only {inst group} {
    set touches 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                continue
            }
            if {[$cell getGroup] ne $group} {
                return 0
            }
            set touches 1
        }
    }
    return $touches
}
for {set pass 0} {$pass < 2} {incr pass} {
    set candidates {}
    foreach member [$group getInsts] {
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[$cell getGroup] eq "NULL" && ![[$cell getMaster] isBlock] && [$cell findITerm CLK] eq "NULL"} {
                    dict set candidates $cell 1
                }
            }
        }
    }
    foreach cell [dict keys $candidates] {
        if {[band_only $cell $group]} {
            $group addInst $cell
        }
    }
}
puts "partitions: [llength $registers] registers of u_fabric_pipe and [expr {[llength [$group getInsts]] - [llength $registers]}] of its other cells held north of the switch"
