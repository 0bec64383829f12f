set root [file normalize [file dirname [info script]]/..]
source $root/scripts/common.tcl
source $root/scripts/gatesim.tcl

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build/checks/$level/scan_shift"}]
set title "SCAN SHIFT[string toupper [variant_suffix]] $level"
set prefix scan[variant_suffix]/$level
file mkdir $work

# top chain number of chain 0 of each partition copy
set partition_chains {
    psw_port   {u_port0 0 u_port1 10 u_port2 20 u_port3 30}
    psw_switch {u_switch 40}
}

# netlists and chain lists
if {[info exists ::env(NETLISTS)]} {
    set netlists $::env(NETLISTS)
} else {
    set netlists [list [results_folder $build $level]/6_final.v]
    if {$level eq "hamden_psw"} {
        lappend netlists [results_folder $build psw_port]/6_final.v [results_folder $build psw_switch]/6_final.v
    }
}
proc chain_list {variable level} {
    global build
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    # the ECO keeps the base's chains
    return $build/flow/$level/results/asap7/$level/base/scan_chains.txt
}

set lists [list $level [chain_list CHAINS $level]]
if {$level eq "hamden_psw"} {
    lappend lists psw_port [chain_list PORT_CHAINS psw_port] psw_switch [chain_list SWITCH_CHAINS psw_switch]
}
foreach file [concat $netlists [dict values $lists]] {
    need_file $title $prefix/input $file
}

# chain list
# A chain is either "N flops inversions" or "chain N scan_in[N] scan_out[N] flops inversions"
# followed by one indented flop name a line.
proc read_chains {title prefix path} {
    set chains [dict create]
    set number 0
    set current ""
    foreach line [split [read_text $path] "\n"] {
        incr number
        set line [regsub {#.*} $line ""]
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> chain flops inversions] ||
            ([regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s*$} $line -> chain in out flops inversions] &&
             $in == $chain && $out == $chain)} {
            dict set chains $chain [dict create flops $flops inversions $inversions names 0]
            set current $chain
        } elseif {$current ne "" && [regexp {^\s+\S+\s*$} $line]} {
            dict with chains $current {
                incr names
            }
        } else {
            stop $title $prefix/input "unparsed line $number of $path: '[string trim $line]'"
        }
    }
    dict for {chain entry} $chains {
        set flops [dict get $entry flops]
        set names [dict get $entry names]
        if {$flops == 0} {
            stop $title $prefix/chain$chain "empty chain in $path"
        }
        if {$names > 0 && $names != $flops} {
            stop $title $prefix/input "chain $chain of $path lists $names flops and counts $flops"
        }
    }
    return $chains
}

# At the top, a chain missing from the top's own list comes from its partition's list.
set chains [read_chains $title $prefix [dict get $lists $level]]
dict for {partition path} $lists {
    if {$partition eq $level} {
        continue
    }
    set own [read_chains $title $prefix $path]
    foreach {instance offset} [dict get $partition_chains $partition] {
        dict for {chain entry} $own {
            set index [expr {$chain + $offset}]
            if {![dict exists $chains $index]} {
                dict set chains $index $entry
            }
        }
    }
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    need_file $title $prefix/input $::env(CASE)
    source $::env(CASE)
}

set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $level}]
if {[catch {module_ports $netlists $top} ports]} {
    stop $title $prefix/input $ports
}
set count [port_width $ports scan_in]
if {$count == 0 || [port_width $ports scan_out] != $count || [port_width $ports scan_en] != 1} {
    stop $title $prefix/input "$top has no matching scan_en, scan_in and scan_out"
}

# comparison windows
# A short chain is compared over 64 bits, so that a stuck output cannot pass by chance.
set cycles 0
for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
        stop $title $prefix/input "chain $chain of $count is in no chain list"
    }
    set flops [dict get $chains $chain flops]
    dict set chains $chain window [expr {max($flops, 64)}]
    set cycles [expr {max($cycles, $flops + max($flops, 64) + 2)}]
}

if {[catch {cell_library $work} cells]} {
    stop $title $prefix/input $cells
}

# testbench
# The bit loaded in cycle c must leave the chain in cycle c plus its length.
set bench "`timescale 1ns/1ps\nmodule scan_shift_tb;\n"
append bench "reg clk = 1'b0;\nalways #5 clk = ~clk;\n"
set connections {}
foreach port $ports {
    lassign $port direction width name
    if {$name eq "axi_clk"} {
        append bench "wire axi_clk = clk;\n"
    }
    if {$name in {clk axi_clk}} {
        lappend connections ".$name\($name\)"
        continue
    }
    if {$direction eq "input"} {
        set value 0
        if {$name eq "scan_en" || [regexp {rst_n$} $name]} {
            set value 1
        }
        append bench "reg \[[expr {$width - 1}]:0\] $name = $value;\n"
    } else {
        append bench "wire \[[expr {$width - 1}]:0\] $name;\n"
    }
    lappend connections ".$name\($name\)"
}
append bench "$top dut (\n    [join $connections ",\n    "]\n);\n"

append bench "integer length \[0:[expr {$count - 1}]\];\n"
append bench "integer inversions \[0:[expr {$count - 1}]\];\n"
append bench "integer window \[0:[expr {$count - 1}]\];\n"
append bench "integer errors \[0:[expr {$count - 1}]\];\n"
append bench "integer unknown \[0:[expr {$count - 1}]\];\n"
append bench "integer compared \[0:[expr {$count - 1}]\];\n"
append bench "integer first \[0:[expr {$count - 1}]\];\n"
append bench "integer cycle;\ninteger chain;\nreg expected;\n"
append bench "function pattern(input integer chain, input integer cycle);\n"
append bench "    reg \[31:0\] mix;\n"
append bench "    begin\n"
append bench "        mix = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;\n"
append bench "        mix = mix ^ (mix >> 15);\n"
append bench "        pattern = mix\[11\];\n"
append bench "    end\n"
append bench "endfunction\n"
append bench "initial begin\n"
for {set chain 0} {$chain < $count} {incr chain} {
    append bench "    length\[$chain\] = [dict get $chains $chain flops];\n"
    append bench "    inversions\[$chain\] = [dict get $chains $chain inversions];\n"
    append bench "    window\[$chain\] = [dict get $chains $chain window];\n"
}
append bench "    for (chain = 0; chain < $count; chain = chain + 1) begin\n"
append bench "        errors\[chain\] = 0;\n        unknown\[chain\] = 0;\n        compared\[chain\] = 0;\n        first\[chain\] = -1;\n"
append bench "    end\n"
append bench "    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin\n"
append bench "        @(negedge clk);\n"
append bench "        for (chain = 0; chain < $count; chain = chain + 1) begin\n"
append bench "            if (cycle >= length\[chain\] && cycle < length\[chain\] + window\[chain\]) begin\n"
append bench "                expected = pattern(chain, cycle - length\[chain\]) ^ inversions\[chain\]\[0\];\n"
append bench "                compared\[chain\] = compared\[chain\] + 1;\n"
append bench "                if (scan_out\[chain\] === 1'bx || scan_out\[chain\] === 1'bz)\n"
append bench "                    unknown\[chain\] = unknown\[chain\] + 1;\n"
append bench "                else if (scan_out\[chain\] !== expected)\n"
append bench "                    errors\[chain\] = errors\[chain\] + 1;\n"
append bench "                if (scan_out\[chain\] !== expected && first\[chain\] < 0)\n"
append bench "                    first\[chain\] = cycle - length\[chain\];\n"
append bench "            end\n"
append bench "            scan_in\[chain\] = pattern(chain, cycle);\n"
append bench "        end\n"
append bench "    end\n"
append bench "    for (chain = 0; chain < $count; chain = chain + 1)\n"
append bench "        \$display(\"CHAIN %0d flops %0d compared %0d errors %0d unknown %0d first %0d\",\n"
append bench "            chain, length\[chain\], compared\[chain\], errors\[chain\], unknown\[chain\], first\[chain\]);\n"
append bench "    \$display(\"SCAN SHIFT DONE\");\n    \$finish;\nend\nendmodule\n"
write_text $work/scan_shift_tb.v $bench

# simulation
set models [glob -nocomplain $root/tests/models/*.v]
set seconds [expr {[info exists ::env(TIMEOUT)] ? $::env(TIMEOUT) : 3600}]
if {[catch {simulate $work scan_shift_tb [concat $cells $models $netlists $work/scan_shift_tb.v] $seconds} log]} {
    stop $title $prefix/run $log
}
if {![regexp -line {^SCAN SHIFT DONE} $log]} {
    stop $title $prefix/run "the simulation ended early, see $work/run.log"
}

# verdict per chain
set seen 0
foreach line [split $log "\n"] {
    if {![regexp {^CHAIN} $line]} {
        continue
    }
    if {![regexp {^CHAIN (\d+) flops (\d+) compared (\d+) errors (\d+) unknown (\d+) first (-?\d+)$} $line -> chain flops compared errors unknown first]} {
        stop $title $prefix/run "unparsed line '$line'"
    }
    incr seen
    set inversions [dict get $chains $chain inversions]
    set ok [expr {$compared == [dict get $chains $chain window] && $errors == 0 && $unknown == 0}]
    set text "$flops flops, $inversions inversions, $compared bits compared"
    if {!$ok} {
        append text ", $errors wrong and $unknown unknown, first at bit $first"
    }
    record $prefix/chain$chain $ok $text
}
if {$seen != $count} {
    stop $title $prefix/run "$seen of $count chains reported"
}
finish $title
