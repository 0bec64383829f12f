set root [file normalize [file dirname [info script]]/..]
source $root/scripts/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]
set title "FLAT STA[string toupper [variant_suffix]] $mode $corner"
set prefix flat_sta[variant_suffix]/$mode/$corner

proc view {level suffix} {
    global build
    set name [string toupper [string map {hamden_psw TOP psw_port PORT psw_switch SWITCH} $level]]_[string toupper $suffix]
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return [results_folder $build $level]/6_final.[expr {$suffix eq "netlist" ? "v" : "spef"}]
}

set sdc [dict get {func hamden_psw shift hamden_psw_shift} $mode]
set sdc $root/constraints/$sdc[variant_suffix].sdc
need_file $title $prefix/input $sdc
foreach level {hamden_psw psw_port psw_switch} {
    need_file $title $prefix/input [view $level netlist]
    need_file $title $prefix/input [view $level spef]
}

# libraries of the corner
if {[catch {kit_libraries $corner} libraries]} {
    stop $title $prefix/input $libraries
}
foreach file $libraries {
    read_liberty $file
}

# netlists and parasitics
foreach level {psw_port psw_switch hamden_psw} {
    if {[catch {read_verilog [view $level netlist]} message]} {
        stop $title $prefix/input "$level netlist: $message"
    }
}
if {[catch {link_design hamden_psw} message]} {
    stop $title $prefix/input "link failed: $message"
}
set partitions [dict create]
foreach level {psw_port psw_switch} {
    foreach cell [get_cells -filter "ref_name == $level" *] {
        dict set partitions [get_full_name $cell] $level
    }
}
if {[dict size $partitions] != 5} {
    stop $title $prefix/input "expected four psw_port and one psw_switch in the top, found [dict keys $partitions]"
}
if {[catch {read_spef [view hamden_psw spef]} message]} {
    stop $title $prefix/input "top SPEF: $message"
}
dict for {instance level} $partitions {
    if {[catch {read_spef -path $instance [view $level spef]} message]} {
        stop $title $prefix/input "$instance SPEF: $message"
    }
}

# mode
# SIGNOFF_MODE makes the SDC hold scan_en as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop $title $prefix/input "SDC: $message"
}
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they keep the partitions' wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $title $prefix/input $::env(CASE)
    source $::env(CASE)
}

# parasitics
set report_file [file join [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/checks/hamden_psw"}] flat_sta[variant_suffix]_${mode}_${corner}_parasitics.txt]
file mkdir [file dirname $report_file]
report_parasitic_annotation -report_unannotated > $report_file
set report [split [string trim [read_text $report_file]] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $report 0] -> listed]} {
    stop $title $prefix/run "unparsed parasitic annotation report"
}

# The tree builder's dummy loads (clkload*) have an output that drives no net, so the report lists
# them although they have no wire to annotate. A listed pin counts only when its net reaches a load.
set unannotated 0
set floating 0
set first ""
foreach line [lrange $report 1 $listed] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop $title $prefix/run "unannotated driver $name is neither a pin nor a port of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr floating
        continue
    }
    incr unannotated
    if {$first eq ""} {
        set first $name
    }
}
record $prefix/parasitics [expr {$unannotated == 0}] \
    "$unannotated unannotated drivers[expr {$first ne "" ? ", first $first" : ""}] ($floating more drive no load)"

# slack
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        stop $title $prefix/run "no $check slack"
    }
    record $prefix/$check [expr {$worst >= 0.0}] \
        [format "WNS %.1f ps, TNS %.1f ps" [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

# clock arrival by level
# The boundary budgets leave 50 ps for skew between the levels' trees.
if {$mode eq "func"} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        set owner top
        dict for {instance level} $partitions {
            if {[string match "$instance/*" $name]} {
                set owner $instance
            }
        }
        dict lappend arrivals $owner [get_property $pin arrival_max_rise]
    }
    set means {}
    set text {}
    foreach owner [concat [dict keys $partitions] top] {
        if {![dict exists $arrivals $owner]} {
            stop $title $prefix/run "no clk register found in $owner"
        }
        set values [dict get $arrivals $owner]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend means $mean
        lappend text [format "%s %.1f" $owner $mean]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    record $prefix/tree_skew [expr {$spread <= 50.0}] \
        [format "mean clk arrival spread %.1f ps over the levels (%s ps)" $spread [join $text ", "]]
}
finish $title
