source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings route.tcl]
source [file join [file dirname [info script]] .. flow clock_report.tcl]

read_kit_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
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

proc connections {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend found [[$term getMTerm] getName] [[$term getNet] getName]
    }
  }
  return $found
}

set before {}
set wiring {}
set origin {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set wiring [$inst getName] [connections $inst]
  dict set origin [$inst getName] [$inst getLocation]
}

# start cells away from their place, reported after each step that may move cells
proc report_moved {step} {
  global block origin
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "functional: [llength $moved] start cells moved after $step[expr {[llength $moved] ? ": [lrange $moved 0 9]" : ""}]"
}

set channel [open $reports/start.txt w]
puts $channel [join [lsort [dict keys $before]] \n]
close $channel

# the patched netlist, with the routed design's scan flops and chains in it
take_netlist $::env(ECO_NETLIST) $top
report_moved "the netlist update"

set new_insts {}
set new_registers {}
set resized {}
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    lappend new_insts $inst
    if {[is_register $inst]} {
      lappend new_registers $inst
    }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name\t[dict get $before $name]\t[[$inst getMaster] getName]"
  }
}
set removed {}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend removed "$name\t$master"
  }
}
puts [format "functional: %d cells and %d registers added, %d cells removed, %d resized" \
  [expr {[llength $new_insts] - [llength $new_registers]}] [llength $new_registers] [llength $removed] \
  [llength $resized]]
foreach {file lines} [list removed.txt $removed resized.txt $resized] {
  set channel [open $reports/$file w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}
set touched_nets {}

# new cells stand near their connections, where the netlist update put them
foreach inst $new_insts {
  set is_new($inst) 1
  set place($inst) [center $inst]
}

# Each new register joins the nearest ungated clk leaf, measured to the leaf's buffer, with at most four new
# registers a leaf so that the leaf's slew stays near the tree's own. It is scanned just ahead of the nearest
# register on that leaf, in that register's chain, so that the new scan link stays within one leaf.
set leaves {}
foreach net [$block getNets] {
  set driver [driver_term $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [is_register $inst] \
      && ![info exists is_new($inst)]} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] > 0 && ![gated $net] && [clock_port $net] eq "clk"} {
    lappend leaves [list $net [center [$driver getInst]] $sinks]
  }
}
puts "functional: [llength $leaves] ungated clk leaves"

set per_leaf_limit 4
foreach inst $new_registers {
  lassign [center $inst] x y
  set ranked {}
  foreach leaf $leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set chosen ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance leaf
    set name [[lindex $leaf 0] getName]
    if {![info exists joined($name)] || $joined($name) < $per_leaf_limit} {
      set chosen $leaf
      break
    }
  }
  lassign $chosen leaf_net - sinks
  incr joined([$leaf_net getName])
  set best ""
  foreach other $sinks {
    if {[$other findITerm SI] eq "NULL" || [string match *stage1* [$other getName]]} {
      continue
    }
    lassign [center $other] other_x other_y
    set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "functional: leaf [$leaf_net getName] has no register to scan [$inst getName] ahead of"
  }
  set scan_input [$best findITerm SI]
  foreach {pin net} [list CLK $leaf_net SE [[$best findITerm SE] getNet] SI [$scan_input getNet]] {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      lappend touched_nets [[$term getNet] getName]
      $term disconnect
    }
    $term connect $net
    lappend touched_nets [$net getName]
  }
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts [format "functional: %s on leaf %s (buffer %.1f um away), scanned ahead of %s" [$inst getName] \
    [$leaf_net getName] [ord::dbu_to_microns $distance] [$best getName]]
}
global_connect

# start cells that the update rewired, which repair may change as it does new ones
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $wiring $name] && [dict get $wiring $name] ne [connections $inst]} {
    lappend rewired "$name\t[[$inst getMaster] getName]"
  }
}
set channel [open $reports/rewired.txt w]
puts $channel [join [lsort $rewired] \n]
close $channel
puts "functional: [llength $rewired] start cells with pins on other nets"

# legal sites for the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists is_new($inst)] && [dict get $before $name] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_moved "legalization"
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
estimate_parasitics -global_routing
report_scenes functional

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

# Repair on the global routes with the release's margins of that stage. Start cells that the patch left alone keep
# their size and place, so that repair works on the new, resized and rewired cells and adds buffers.
set free {}
foreach file {added.txt resized.txt rewired.txt} {
  set channel [open $reports/$file]
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      dict set free [lindex [split $line \t] 0] 1
    }
  }
  close $channel
}
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $free [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set touches 0
  foreach term [$net getITerms] {
    if {[dict exists $free [[$term getInst] getName]]} {
      set touches 1
      break
    }
  }
  if {!$touches} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "functional: [llength $kept] start cells and [llength $kept_nets] nets kept as they are, [dict size $free] cells new or changed"

global_route -start_incremental
scan_enable_free
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
scan_enable_held
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
report_moved "repair"
set locked {}
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_moved "the repair's legalization"
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
report_scenes functional_repaired
clock_report functional_repaired $reports/clock.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt

write_db $build/functional/repaired.odb
write_def $build/functional/repaired.def
