set root [file normalize [file dirname [info script]]/..]
source $root/scripts/common.tcl
source $root/scripts/gatesim.tcl

set level $::env(LEVEL)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "netlist"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/checks/$level/four_state_$source"}]
set title "FOUR STATE[string toupper [variant_suffix]] $level $source"
set prefix four_state[variant_suffix]/$level/$source
file mkdir $work
if {$source ni {netlist rtl}} {
    stop $title $prefix/input "SOURCE must be netlist or rtl"
}

# design sources
if {$source eq "rtl"} {
    set design [lsort [glob $root/rtl/*.v]]
} elseif {[info exists ::env(NETLISTS)]} {
    set design $::env(NETLISTS)
} else {
    set design [list [results_folder $build $level]/6_final.v]
    if {$level eq "hamden_psw"} {
        lappend design [results_folder $build psw_port]/6_final.v [results_folder $build psw_switch]/6_final.v
    }
}
foreach file $design {
    need_file $title $prefix/input $file
}
foreach file [glob -nocomplain $root/tests/models/*.v] {
    lappend design $file
}
if {[catch {cell_library $work} cells]} {
    stop $title $prefix/input $cells
}

# control outputs
# Data buses and the fields that travel with them (class, destination, source, length, response)
# are only read under a valid, so only the signals that qualify or pace them are judged.
set control {valid|ready|sop$|eop$|credit|grant|word_en|skip|hold|active|ack|irq|^evt_}
if {[catch {module_ports $design $level} ports]} {
    stop $title $prefix/input $ports
}
set outputs {}
foreach port $ports {
    lassign $port direction width name
    if {$direction eq "output" && [regexp $control $name]} {
        lappend outputs $name
    }
}
if {[llength $outputs] == 0} {
    stop $title $prefix/input "no control output found on $level"
}

# testbench
# Link partners leave reset with the station, so every ready and active input rises at the release.
set reset_cycles 20
set run_cycles 300
set bench "`timescale 1ns/1ps\nmodule four_state_tb;\n"
append bench "reg clk = 1'b0;\nalways #0.5 clk = ~clk;\n"
if {[port_width $ports axi_clk] > 0} {
    append bench "reg axi_clk = 1'b0;\nalways #1.0 axi_clk = ~axi_clk;\n"
}
set connections {}
foreach port $ports {
    lassign $port direction width name
    if {$name in {clk axi_clk}} {
        lappend connections ".$name\($name\)"
        continue
    }
    if {$direction eq "input"} {
        append bench "reg \[[expr {$width - 1}]:0\] $name = 0;\n"
    } else {
        append bench "wire \[[expr {$width - 1}]:0\] $name;\n"
    }
    lappend connections ".$name\($name\)"
}
append bench "$level dut (\n    [join $connections ",\n    "]\n);\n"

append bench "integer cycle;\n"
foreach name $outputs {
    append bench "integer unknown_$name = 0;\ninteger first_$name = -1;\n"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $title $prefix/input $::env(CASE)
    append bench "`include \"[file normalize $::env(CASE)]\"\n"
}
append bench "initial begin\n"
append bench "    repeat ($reset_cycles) @(posedge clk);\n"
append bench "    @(negedge clk);\n"
foreach port $ports {
    lassign $port direction width name
    if {$direction ne "input"} {
        continue
    }
    if {[regexp {rst_n$} $name] || [regexp {(ready|active)$} $name]} {
        append bench "    $name = {$width\{1'b1\}};\n"
    }
}
append bench "    for (cycle = 0; cycle < $run_cycles; cycle = cycle + 1) begin\n"
append bench "        @(negedge clk);\n"
foreach name $outputs {
    append bench "        if (^$name === 1'bx) begin\n"
    append bench "            unknown_$name = unknown_$name + 1;\n"
    append bench "            if (first_$name < 0) first_$name = cycle;\n"
    append bench "        end\n"
}
append bench "    end\n"
foreach name $outputs {
    append bench "    \$display(\"OUTPUT $name unknown %0d first %0d\", unknown_$name, first_$name);\n"
}
append bench "    \$display(\"FOUR STATE DONE\");\n    \$finish;\nend\nendmodule\n"
write_text $work/four_state_tb.v $bench

# simulation
set seconds [expr {[info exists ::env(TIMEOUT)] ? $::env(TIMEOUT) : 1800}]
if {[catch {simulate $work four_state_tb [concat $cells $design $work/four_state_tb.v] $seconds} log]} {
    stop $title $prefix/run $log
}
if {![regexp -line {^FOUR STATE DONE} $log]} {
    stop $title $prefix/run "the simulation ended early, see $work/run.log"
}

# verdict per control output
set seen 0
foreach line [split $log "\n"] {
    if {[regexp {^OUTPUT} $line]} {
        if {![regexp {^OUTPUT (\w+) unknown (\d+) first (-?\d+)$} $line -> name unknown first]} {
            stop $title $prefix/run "unparsed line '$line'"
        }
        incr seen
        record $prefix/$name [expr {$unknown == 0}] \
            [expr {$unknown == 0 ? "known in all $run_cycles cycles after reset" : "X in $unknown of $run_cycles cycles, first in cycle $first after the release"}]
    }
}
if {$seen != [llength $outputs]} {
    stop $title $prefix/run "$seen of [llength $outputs] outputs reported"
}
record $prefix/outputs 1 "[llength $outputs] control outputs, reset held $reset_cycles cycles, SRAMs start at X"
finish $title
