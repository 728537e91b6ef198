source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings route.tcl]

read_kit
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/functional
set start_insts [llength [$block getInsts]]

# the global router follows the edits, with the release's adjustment and clock layers
set_global_routing_layer_adjustment $kit(signal_bottom)-$kit(signal_top) $route(adjustment)
set_global_routing_random -seed $route(global_seed)
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [$net getName]
  }
}
net_layers [get_nets $ruled] $route(clock_rule_layers)
global_route -start_incremental

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_register $inst] && [$master getType] eq "CORE"}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port that a clock net comes from, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_term $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [driver_term $net]
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# fillers make room for the new cells, and every start cell stays where it is
remove_fillers

# the patch: new nets and cells, then register inputs moved to their new cones
set new_insts {}
set new_registers {}
set rewired_nets {}
set touched_nets {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    gate - register {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "functional: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_insts $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      }
    }
    connect {
      lassign $fields - name pin net_name
      if {$net_name eq "@clock"} {
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "functional: no net $net_name for $name/$pin"
      }
      [[$block findInst $name] findITerm $pin] connect $net
      lappend touched_nets [$net getName]
    }
    rewire {
      lassign $fields - name pin net_name before_name
      set term [[$block findInst $name] findITerm $pin]
      if {[[$term getNet] getName] ne $before_name} {
        error "functional: $name/$pin is on [[$term getNet] getName], not on $before_name"
      }
      lappend rewired_nets [$term getNet]
      $term disconnect
      $term connect [$block findNet $net_name]
    }
    default {
      error "functional: line not understood: $line"
    }
  }
}
close $handle
puts [format "functional: %d cells and %d registers added by the patch" \
  [expr {[llength $new_insts] - [llength $new_registers]}] [llength $new_registers]]

# dead gates of the old cones go, back from the nets that the registers left
set removed {}
set queue [lmap net $rewired_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend touched_nets [$net getName]
    continue
  }
  set driver [driver_term $net]
  if {$driver ne "" && [is_gate [$driver getInst]]} {
    set inst [$driver getInst]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [[$term getNet] getName]
      }
    }
    lappend removed "[$inst getName]\t[[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {[driver_term $net] eq ""} {
    odb::dbNet_destroy $net
  }
}
set channel [open $reports/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "functional: [llength $removed] dead gates removed"

# new cells start at the mean of the cells they connect to: the driver of each input and the loads of each output
proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isInputSignal]} {
      set driver [driver_term $net]
      if {$driver ne ""} {
        lappend found [$driver getInst]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return $found
}

foreach inst $new_insts {
  set is_new($inst) 1
}
foreach pass {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[info exists is_new($other)]} {
        if {![info exists place($other)]} {
          continue
        }
        lassign $place($other) x y
      } else {
        lassign [center $other] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![info exists place($inst)]} {
    error "functional: [$inst getName] connects to no placed cell"
  }
  lassign $place($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# each new register joins the ungated leaf of the nearest register of its clock, and that register's chain just
# ahead of it, so that the new scan link stays within one leaf
foreach inst $new_registers {
  lassign [center $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {[info exists is_new($other)] || ![is_register $other] || [$other findITerm SI] eq "NULL"} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if {![info exists source($leaf)]} {
      set source($leaf) [expr {[gated $leaf] ? "gated" : [clock_port $leaf]}]
    }
    if {$source($leaf) ne "clk" || [string match *stage1* [$other getName]]} {
      continue
    }
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "functional: no register on an ungated clk leaf for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_input [$best findITerm SI]
  [$inst findITerm SI] connect [$scan_input getNet]
  lappend touched_nets [[$scan_input getNet] getName] [$leaf getName] [[[$best findITerm SE] getNet] getName]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts [format "functional: %s on leaf %s, scanned ahead of %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# legal sites for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  lassign $place($inst) x y
  lassign [center $inst] final_x final_y
  set moved [expr {max($moved, abs($final_x - $x) + abs($final_y - $y))}]
}
puts [format "functional: new cells legalized, the farthest %.1f um from its start" [ord::dbu_to_microns $moved]]
check_placement

# the wires of every net whose pins changed are routed again
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "functional: $rerouted routed nets lose their wires for the router"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# chains as they now run, in the form of the stitch's report
proc next_scan_input {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    set inst [$term getInst]
    if {[string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set term [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clock ""
  while {$term ne ""} {
    set inst [$term getInst]
    if {$clock eq ""} {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
    }
    incr length
    set term [next_scan_input [[$inst findITerm QN] getNet]]
  }
  puts [format "scan_stitch: chain %2d on %-5s %4d flops" $chain $clock $length]
  incr on_chains $length
}
puts "functional: $on_chains flops on the chains"

set channel [open $reports/added.txt w]
foreach inst $new_insts {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
puts [format "functional: %d instances at the start, %d now" $start_insts [llength [$block getInsts]]]

write_db $build/functional/functional.odb
write_def $build/functional/functional.def
