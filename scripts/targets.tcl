set root [file normalize [file dirname [info script]]/..]
source $root/scripts/common.tcl

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "[results_folder $build $level]/6_final.odb"}]
set title "TARGETS[string toupper [variant_suffix]] $level"
set prefix targets[variant_suffix]/$level

# libraries for the top's timing, read ahead of the database
if {$level eq "hamden_psw"} {
    set abstracts [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/flow/hamden_psw/abstract[variant_suffix]"}]
    if {[catch {kit_libraries slow} libraries]} {
        stop $title $prefix/input $libraries
    }
    foreach file [concat $libraries $abstracts/psw_port_slow.lib $abstracts/psw_switch_slow.lib] {
        need_file $title $prefix/input $file
        read_liberty $file
    }
}
need_file $title $prefix/input $odb
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $title $prefix/input $::env(CASE)
    source $::env(CASE)
}

# cells by Vt and hold buffers
# Taps, fillers and decaps carry no logic and are left out of both counts. Hold repair names its
# buffers hold<N>, and HOLD_PATTERN names those of an ECO script that uses another prefix.
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match $hold_pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    stop $title $prefix/input "no standard cell in $odb"
}
set share [expr {100.0 * $slvt / $cells}]
record $prefix/slvt [expr {$share <= 35.0}] [format "%.1f%% SLVT (%d of %d cells) against at most 35%%" $share $slvt $cells]
set share [expr {100.0 * $hold_area / $cell_area}]
record $prefix/hold_buffers [expr {$share < 10.0}] \
    [format "%.2f%% of cell area in %d hold buffers (%.0f of %.0f um2) against under 10%%" $share $hold_cells $hold_area $cell_area]

if {$level ne "hamden_psw"} {
    finish $title
}

# top channels to the nearest facing partition east and north
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {psw_port psw_switch}} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 5} {
    stop $title $prefix/input "expected five partitions, found [llength $partitions]"
}
set channels 0
foreach inst $partitions {
    set box [$inst getBBox]
    foreach direction {east north} {
        set nearest ""
        foreach other $partitions {
            set obox [$other getBBox]
            if {$direction eq "east"} {
                set facing [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]}]
                set gap [expr {[$obox xMin] - [$box xMax]}]
            } else {
                set facing [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]}]
                set gap [expr {[$obox yMin] - [$box yMax]}]
            }
            if {$other ne $inst && $facing && $gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
                set nearest $gap
                set neighbour [$other getName]
            }
        }
        if {$nearest ne ""} {
            incr channels
            set width [expr {double($nearest) / $dbu}]
            record $prefix/channel/[$inst getName]/$neighbour [expr {$width <= 10.0}] \
                [format "%.3f um to the %s against at most 10 um" $width $direction]
        }
    }
}
if {$channels == 0} {
    stop $title $prefix/channels "no facing partitions found"
}

# clock insertion at the top
# The axi_clk tree is built to the insertion delay of the clk tree and gets the 30 ps that the port
# registers of one clock may lie from their mean.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/hamden_psw[variant_suffix].sdc"}]
need_file $title $prefix/input $sdc
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop $title $prefix/input "SDC: $message"
}
set_propagated_clock [all_clocks]
# A routed top is timed on the slow corner's extracted parasitics when its sign-off has written
# them, since the platform's placement estimate gives clock wires 51 ohm/um and so makes the long clk
# trunks later than they are against the short axi_clk tree.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/signoff/$level[variant_suffix]/parasitics/SS.spef"}]
if {[file exists $spef]} {
    if {[catch {read_spef $spef} message]} {
        stop $title $prefix/input "SPEF: $message"
    }
    set wires "extracted parasitics"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimates"
}

set means [dict create]
foreach clock {clk axi_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![regexp {^(psw_|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $values] == 0} {
        stop $title $prefix/insertion/$clock "no register on $clock"
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record $prefix/insertion/$clock 1 [format "mean arrival %.1f ps at %d registers of the top, on %s" [dict get $means $clock] [llength $values] $wires]
}
set difference [expr {[dict get $means axi_clk] - [dict get $means clk]}]
record $prefix/insertion/axi_clk_alignment [expr {abs($difference) <= 30.0}] \
    [format "axi_clk registers %+.1f ps from clk registers against at most 30 ps" $difference]
foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    record $prefix/insertion/[$inst getName] 1 [format "arrival %.1f ps at the clock pin" [get_property $pin arrival_max_rise]]
}
finish $title
