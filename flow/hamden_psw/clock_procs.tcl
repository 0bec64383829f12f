set ::clock_delay_buffer BUFx12_ASAP7_75t_L
# delay of one delay buffer in a spine, in ps
set ::clock_buffer_delay {fast 13.4 slow 22.2}

proc clock_location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [clock_location $inst]
}

proc clock_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# registers below a clock net, through buffers and clock gates
proc clock_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [clock_input_iterms $current] {
        set inst [$iterm getInst]
        if {[clock_is_register $inst]} {
          lappend registers $iterm
        } elseif {![[$inst getMaster] isBlock]} {
          set output [clock_output_net $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc clock_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mid of early and late arrival of a clock at a pin, in ps
proc clock_arrival_at {iterm corner {clock clk}} {
  set pin [sta::find_pin [clock_iterm_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# The partitions' own tree is the mid of the clock tree path arcs in their timing views.
proc partition_latency {master corner} {
  foreach variable {ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach file $::env($variable) {
      if {[file tail $file] ne "${master}_${corner}.lib"} {
        continue
      }
      set channel [open $file]
      set text [read $channel]
      close $channel
      set start [string first "pin(\"clk\")" $text]
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first $type $text $start]
        regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  error "clock tree: no $corner timing view of $master"
}

proc clock_make_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # An instance and a net of one name cannot both stand in the Verilog netlist.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $inst
}

# upper levels of the tree builder's clk tree
# Clock buffers whose output reaches no register directly are removed. The partition pins, clock
# gates and the buffers that drive registers (with any register on the upper nets) are the sinks.
proc clock_upper_tree {root} {
  set removed {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [clock_input_iterms $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [clock_is_register $inst]} {
          lappend sinks $iterm
          continue
        }
        set output [clock_output_net $inst]
        if {$output eq "NULL"} {
          lappend removed $inst
          continue
        }
        set drives_register 0
        foreach load [clock_input_iterms $output] {
          if {[clock_is_register [$load getInst]]} {
            set drives_register 1
          }
        }
        if {$drives_register} {
          lappend sinks $iterm
        } else {
          lappend removed $inst
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return [list $sinks $removed]
}

proc clock_remove {insts} {
  set nets {}
  foreach inst $insts {
    set output [clock_output_net $inst]
    if {$output ne "NULL"} {
      lappend nets $output
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# each clock gate next to the buffer that it drives
proc clock_gates_to_loads {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [clock_input_iterms [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || [clock_is_register [[lindex $loads 0] getInst]]} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    lassign [$load getLocation] x y
    $inst setLocation [expr {max([[$block getCoreArea] xMin], $x - [[$inst getMaster] getWidth])}] $y
    incr moved
  }
  return $moved
}

# trunk buffers every step (um) along a path of points, each driving the next
proc clock_trunk {name input_net points {step ""}} {
  if {$step eq ""} {
    set step $::clock_trunk_step
  }
  set nodes {}
  set net $input_net
  set carry 0.0
  set index 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at $carry} {$at < $length} {set at [expr {$at + $step}]} {
      set x [expr {$x0 + ($x1 - $x0) * $at / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $at / $length}]
      set inst [clock_make_buffer ${name}_$index $::clock_trunk_buffer $x $y $net]
      set net [clock_output_net $inst]
      lappend nodes [list $net $x $y]
      incr index
    }
    set carry [expr {$at - $length}]
  }
  return $nodes
}

proc clock_nearest_node {nodes x y} {
  set best {}
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $node $distance]
    }
  }
  return [lindex $best 0]
}

# sinks of one kind in clusters of at most size sinks within diameter um
proc clock_clusters {sinks size diameter} {
  set clusters {}
  set left [lsort -real -index 1 [lsort -real -index 2 $sinks]]
  while {[llength $left] > 0} {
    set seed [lindex $left 0]
    set members [list $seed]
    set rest {}
    foreach sink [lrange $left 1 end] {
      if {[llength $members] < $size
          && abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $diameter} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    lappend clusters $members
    set left $rest
  }
  return $clusters
}

# latency of the registers behind a group's driver, partitions' own tree included
proc clock_group_latency {group corner} {
  set partition [dict get $group partition]
  if {$partition ne ""} {
    set master [[[$partition getInst] getMaster] getName]
    if {![info exists ::partition_latencies($master,$corner)]} {
      set ::partition_latencies($master,$corner) [partition_latency $master $corner]
    }
    return [expr {[clock_arrival_at $partition $corner] + $::partition_latencies($master,$corner)}]
  }
  set total 0.0
  foreach register [dict get $group registers] {
    set total [expr {$total + [clock_arrival_at $register $corner]}]
  }
  return [expr {$total / [llength [dict get $group registers]]}]
}

# Delay buffers are strung in a spine at each trunk buffer, and every tap of that trunk buffer
# takes its driver's input from the spine net after its own number of delay buffers. The spine runs
# from the trunk buffer towards the die's middle along x, its buffers 1.5 um apart: in the eighth pass
# up to 28 of them stood together and drew the north band's highest VSS rise (6.8 mV at
# clk_trunk_north_1_net_delay_23 in the top's own IR check).
set ::clock_spine_step 1.5
proc clock_spine_net {node count} {
  lassign $node net node_x y
  set core [[ord::get_db_block] getCoreArea]
  set name [$net getName]
  if {![info exists ::clock_spines($name)]} {
    set ::clock_spines($name) {}
  }
  while {[llength $::clock_spines($name)] < $count} {
    set index [llength $::clock_spines($name)]
    set input [expr {$index == 0 ? $net : [clock_output_net [lindex $::clock_spines($name) end]]}]
    set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
    set x [expr {$node_x + $index * $::clock_spine_step * ($node_x < $middle ? 1 : -1)}]
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 4.0)}]
    lappend ::clock_spines($name) [clock_make_buffer ${name}_delay_$index $::clock_delay_buffer $x $y $input]
  }
  if {$count == 0} {
    return $net
  }
  return [clock_output_net [lindex $::clock_spines($name) [expr {$count - 1}]]]
}

proc clock_tap_spine {group count} {
  set input [[dict get $group driver] findITerm A]
  $input disconnect
  $input connect [clock_spine_net [dict get $group node] $count]
  dict set group pads $count
  return $group
}

# spine buffers beyond the last tap
proc clock_trim_spines {} {
  foreach name [array names ::clock_spines] {
    set used 0
    set spine $::clock_spines($name)
    for {set index [expr {[llength $spine] - 1}]} {$index >= 0} {incr index -1} {
      if {[llength [clock_input_iterms [clock_output_net [lindex $spine $index]]]] > [expr {$index < [llength $spine] - 1}]} {
        set used [expr {$index + 1}]
        break
      }
    }
    clock_remove [lrange $spine $used end]
    set ::clock_spines($name) [lrange $spine 0 [expr {$used - 1}]]
  }
}

# The arrival search behind at_vertex is brought up to date by a slack query.
proc clock_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# taps of the built tree, each with its registers or partition pin and its place on its spine
proc clock_taps {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match clk_tap_* [$inst getName]]} {
      continue
    }
    set output [clock_output_net $inst]
    set partition ""
    foreach iterm [clock_input_iterms $output] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition $iterm
      }
    }
    set base [[[$inst findITerm A] getNet] getName]
    set count 0
    if {[regexp {^(.*)_delay_([0-9]+)_net$} $base -> base index]} {
      set count [expr {$index + 1}]
    }
    set trunk [$block findNet $base]
    foreach iterm [$trunk getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    if {![info exists ::clock_spines($base)]} {
      set ::clock_spines($base) {}
      while {[set buffer [$block findInst ${base}_delay_[llength $::clock_spines($base)]]] ne "NULL"} {
        lappend ::clock_spines($base) $buffer
      }
    }
    lappend groups [dict create name [$inst getName] driver $inst \
      node [list $trunk [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] partition $partition \
      registers [clock_registers $output] pads $count]
  }
  return $groups
}

# latency of every tap and the mean of each clock's registers at both corners
proc clock_tap_report {channel groups} {
  foreach group $groups {
    set partition [dict get $group partition]
    set sinks [expr {$partition eq "" ? "[llength [dict get $group registers]] registers" : [[$partition getInst] getName]}]
    puts $channel [format "%-12s %-16s %3d buffers  slow %6.1f  fast %6.1f ps" [dict get $group name] $sinks \
      [dict get $group pads] [clock_group_latency $group slow] [clock_group_latency $group fast]]
  }
  foreach clock {clk axi_clk} {
    puts $channel [format "%-12s mean at the top's registers  slow %6.1f  fast %6.1f ps" $clock \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  }
}
