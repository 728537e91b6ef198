source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings route.tcl]
source [file join [file dirname [info script]] .. flow settings eco.tcl]
source [file join [file dirname [info script]] .. flow clock_report.tcl]

read_kit_corners
read_db $build/functional/repaired.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set reports $build/eco_route
set layers [list -bottom_routing_layer $kit(signal_bottom) -top_routing_layer $kit(signal_top)]

# start cells that the patch left alone keep their size and place
set free {}
foreach file {added.txt resized.txt rewired.txt} {
  set channel [open $build/functional/$file]
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      dict set free [lindex [split $line \t] 0] 1
    }
  }
  close $channel
}
set start {}
set channel [open $build/functional/start.txt]
while {[gets $channel name] >= 0} {
  dict set start $name 1
}
close $channel
set start_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && ![dict exists $free $name] && [[$inst getMaster] getType] eq "CORE"} {
    lappend start_cells $inst
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set touches 0
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if {![dict exists $start $name] || [dict exists $free $name]} {
      set touches 1
      break
    }
  }
  if {!$touches} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "eco_route: [llength $start_cells] start cells and [llength $kept_nets] nets kept as they are"

# the changed nets, routed on the guides of the functional stage
detailed_route {*}$layers -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 1
extract_routed $kit(rcx_rules)
report_scenes eco_route_start

# limits, then timing at both corners with the release's margins, routed and extracted round by round
scan_enable_free
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
scan_enable_held
repair_routed $eco(rounds) $eco(setup_margin) $eco(hold_margin) $layers $kit(rcx_rules)

# fillers back, and the router mends what they touch
filler_placement [fill_masters]
global_connect
check_placement
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$layers -droute_end_iter $route(end_iteration) \
  -or_seed $route(seed)
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "eco_route: $antennas antenna violations"
set faults [wiring_faults]
puts "eco_route: $faults wiring faults"

foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
extract_routed $kit(rcx_rules)
report_scenes eco_route
clock_report eco_route $reports/clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt

write_db $build/eco_route/eco_route.odb
write_def $build/eco_route/eco_route.def
