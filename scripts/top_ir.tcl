set root [file normalize [file dirname [info script]]/..]
source $root/scripts/common.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "[results_folder $build hamden_psw]/6_final.odb"}]
set power_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : "$build/signoff/hamden_psw[variant_suffix]/power/instances.tsv"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/checks/hamden_psw/top_ir[variant_suffix]"}]
set title "TOP IR[string toupper [variant_suffix]]"
set prefix top_ir[variant_suffix]
set supply 0.63
set limit_pct 1.0

# inputs
# Each cell of the top draws its power from the top's sign-off run (power/instances.tsv), and each
# partition the power of its own sign-off run (power_mw in its report.json).
foreach file [list $odb $power_file $root/signoff/hamden_psw.sources.toml] {
    need_file $title $prefix/input $file
}
set partition_mw {}
foreach level {psw_port psw_switch} {
    set report $build/signoff/$level[variant_suffix]/report.json
    need_file $title $prefix/input $report
    if {![regexp {"power_mw": ([0-9.eE+-]+)} [read_text $report] -> milliwatts]} {
        stop $title $prefix/input "no power_mw figure in $report"
    }
    dict set partition_mw $level $milliwatts
}

# No Liberty is read: with the cells' libraries loaded the analysis draws the cells' currents from
# its own power figures in place of the ones set below.
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $title $prefix/input $::env(CASE)
    source $::env(CASE)
}

# wire and via resistance
# The technology LEF gives none, so each layer takes the platform's correlated figure (setRC.tcl, in
# kilo-ohms per um or per cut), per square at the layer's default width.
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
need_file $title $prefix/input $rc_file
set rc_layers 0
foreach line [split [read_text $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kilo_ohms]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {1000.0 * $kilo_ohms * [$layer getWidth] / $dbu}]
        incr rc_layers
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilo_ohms]} {
        [$tech findLayer $name] setResistance [expr {1000.0 * $kilo_ohms}]
        incr rc_layers
    }
}
if {$rc_layers != 15} {
    stop $title $prefix/input "$rc_layers layer resistances in $rc_file, 15 expected"
}

# feed points
# The chip's M8 straps cross the top's M7 straps at the points that the sign-off configuration lists.
set sources {}
set net_name ""
foreach line [split [read_text $root/signoff/hamden_psw.sources.toml] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> name]} {
        set net_name $name
    } elseif {[regexp {\["M7", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        dict lappend sources $net_name [list $x $y]
    }
}

# partition current at the partition pins
# The partition's own sign-off holds the drop inside it, from its M6 pins inward. The top's share ends
# at those pins, where the top's M6-M7 vias land, and a one-pin sink cell stands at each via. Each
# partition's power is spread evenly over its area: the vias on one of its M6 pins form a row, each row
# draws the power of the band of the partition that it serves (to the midpoints with the rows beside
# it), and its vias share that in equal parts. Equal parts at every via would put four times the
# power into the south band, where the top has four times the VSS straps (south_straps.tcl). The
# partition's own pins leave the net, because the analysis would otherwise tie all of them together at
# their centres, and their metal stays in it as plain straps.
set m6 [$tech findLayer M6]
set half [expr {$dbu / 10}]
proc via_sites {net box} {
    set sites {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lappend sites [list $x $y]
            }
        }
    }
    return $sites
}

set powers {}
foreach line [lrange [split [string trim [read_text $power_file]] "\n"] 1 end] {
    lassign [split $line "\t"] name cell internal switching leakage total
    dict set powers $name $total
}

set partitions {}
foreach inst [$block getInsts] {
    set level [[$inst getMaster] getName]
    if {[dict exists $partition_mw $level]} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 5} {
    stop $title $prefix/input "[llength $partitions] partition instances in $odb, 5 expected"
}

# The sinks are written to a database of their own and the grid is analysed in a second session,
# since the timer of the session that made the sink cells does not know them.
set phase [expr {[info exists ::env(TOP_IR_PHASE)] ? $::env(TOP_IR_PHASE) : "sinks"}]
set sink_odb $work/top_ir.odb
set analysed {}
if {$phase eq "sinks"} {
    set sink_library [odb::dbLib_create [ord::get_db] ir_sinks $tech "/"]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![dict exists $sources $net_name]} {
            record $prefix/$net_name 0 "no net or no feed points for $net_name"
            continue
        }

        set master [odb::dbMaster_create $sink_library ir_sink_$net_name]
        $master setWidth [expr {2 * $half}]
        $master setHeight [expr {2 * $half}]
        $master setType CORE
        set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
        set mpin [odb::dbMPin_create $mterm]
        odb::dbBox_create $mpin $m6 0 0 [expr {2 * $half}] [expr {2 * $half}]
        $master setFrozen

        set sinks 0
        file mkdir $work
        set weights [open $work/${net_name}_sinks.tsv w]
        foreach inst $partitions {
            set milliwatts [dict get $partition_mw [[$inst getMaster] getName]]
            set sites [via_sites $net [$inst getBBox]]
            if {[llength $sites] == 0} {
                record $prefix/$net_name 0 "no M6-M7 via of $net_name over [$inst getName]"
                continue
            }
            if {[$inst getOrient] ne "R0"} {
                stop $title $prefix/input "[$inst getName] is placed [$inst getOrient], R0 expected"
            }
            lassign [$inst getLocation] origin_x origin_y
            set pin_wire [odb::dbSWire_create $net ROUTED]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} {
                    continue
                }
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        odb::dbSBox_create $pin_wire [$box getTechLayer] \
                            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] STRIPE
                    }
                }
                $iterm disconnect
            }
            set rows {}
            foreach site $sites {
                dict lappend rows [lindex $site 1] $site
            }
            set ys [lsort -integer [dict keys $rows]]
            set box [$inst getBBox]
            for {set index 0} {$index < [llength $ys]} {incr index} {
                set y [lindex $ys $index]
                set low [expr {$index == 0 ? [$box yMin] : ($y + [lindex $ys [expr {$index - 1}]]) / 2.0}]
                set high [expr {$index == [llength $ys] - 1 ? [$box yMax] : ($y + [lindex $ys [expr {$index + 1}]]) / 2.0}]
                set row [dict get $rows $y]
                set weight [expr {($high - $low) / double([$box getDY]) / [llength $row]}]
                foreach site $row {
                    lassign $site x y
                    set name ir_sink_${net_name}_[$inst getName]_$sinks
                    set sink [odb::dbInst_create $block $master $name]
                    $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
                    $sink setPlacementStatus FIRM
                    [$sink findITerm $net_name] connect $net
                    puts $weights "$name\t$weight"
                    incr sinks
                }
            }
            puts "[$inst getName]: $milliwatts mW over [llength $sites] $net_name vias in [llength $ys] rows"
        }
        close $weights
    }
    if {[llength $failures] > 0} {
        finish $title
    }
    file mkdir $work
    write_db $sink_odb
    set ::env(TOP_IR_PHASE) solve
    set ::env(ODB) $sink_odb
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set counts {}
    set missing {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set key [string map {\\ {}} $name]
        if {[dict exists $powers $key]} {
            set_pdnsim_inst_power -inst $name -power [dict get $powers $key]
        } elseif {[regexp "^ir_sink_${net_name}_(\\w+)_\\d+\$" $name -> partition]} {
            dict incr counts $partition
        } elseif {![string match ir_sink_* $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        stop $title $prefix/input "[llength $missing] instances without power in $power_file, first [lindex $missing 0]"
    }
    if {[dict size $counts] != 5} {
        record $prefix/$net_name 0 "sinks of $net_name over [dict size $counts] partitions, 5 expected"
        continue
    }
    set weights {}
    need_file $title $prefix/input $work/${net_name}_sinks.tsv
    foreach line [split [string trim [read_text $work/${net_name}_sinks.tsv]] "\n"] {
        lassign [split $line "\t"] name weight
        dict set weights $name $weight
    }
    set totals {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp "^ir_sink_${net_name}_(\\w+)_\\d+\$" $name -> partition]} {
            if {![dict exists $weights $name]} {
                stop $title $prefix/input "no weight for $name in ${net_name}_sinks.tsv"
            }
            set level [[[$block findInst $partition] getMaster] getName]
            set_pdnsim_inst_power -inst $name -power [expr {[dict get $partition_mw $level] * 1e-3 * [dict get $weights $name]}]
            dict set totals $partition [expr {([dict exists $totals $partition] ? [dict get $totals $partition] : 0.0) + [dict get $weights $name]}]
        }
    }
    dict for {partition total} $totals {
        if {abs($total - 1.0) > 1e-6} {
            stop $title $prefix/run "the sink weights of $partition on $net_name add up to $total, not 1"
        }
    }

    # The top's supply pins are its whole M7 straps, over which the analysis would feed the net. They
    # become plain straps, and the feed points, 0.544 um squares, become the pins.
    set m7 [$tech findLayer M7]
    set straps [odb::dbSWire_create $net ROUTED]
    set port ""
    foreach bterm [$net getBTerms] {
        set port $bterm
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set feed [odb::dbBPin_create $port]
    set side [expr {round(0.544 * $dbu)}]
    foreach point [dict get $sources $net_name] {
        lassign $point x y
        set x [expr {round($x * $dbu) - $side / 2}]
        set y [expr {round($y * $dbu) - $side / 2}]
        odb::dbBox_create $feed $m7 $x $y [expr {$x + $side}] [expr {$y + $side}]
    }
    $feed setPlacementStatus FIRM
    foreach other {VDD VSS} {
        set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $supply : 0.0}]
    }
    analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
    lappend analysed $net_name
}

# worst drop of each net
# The voltage file holds every cell pin and sink. On VSS the drop is the rise above 0 V.
foreach net_name $analysed {
    set worst 0.0
    set where ""
    set rows 0
    foreach line [lrange [split [string trim [read_text $work/$net_name.voltage.csv]] "\n"] 1 end] {
        set fields [split $line ","]
        if {[llength $fields] != 6} {
            stop $title $prefix/run "unparsed line in $net_name.voltage.csv: $line"
        }
        lassign $fields inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at [format %.1f $x], [format %.1f $y]"
        }
        incr rows
    }
    if {$rows == 0} {
        record $prefix/$net_name 0 "no voltages in $net_name.voltage.csv"
        continue
    }
    set pct [expr {100.0 * $worst / $supply}]
    record $prefix/$net_name [expr {$pct <= $limit_pct}] \
        [format "%.2f%% (%.1f mV at %s) against %.1f%%, %d nodes" $pct [expr {1e3 * $worst}] $where $limit_pct $rows]
}
finish $title
