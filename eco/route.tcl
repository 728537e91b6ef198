source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow settings route.tcl]
source [file join [file dirname [info script]] .. flow settings eco.tcl]
source [file join [file dirname [info script]] .. flow clock_report.tcl]

read_kit_corners
read_db $build/functional/functional.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set reports $build/eco_route
set layers [list -bottom_routing_layer $kit(signal_bottom) -top_routing_layer $kit(signal_top)]

# The start cells keep their size and place: repair may add buffers on their nets, but sizes and moves are left
# to the new cells, so that the frozen placement holds.
set added {}
set handle [open $build/functional/added.txt]
while {[gets $handle line] >= 0} {
  dict set added [lindex [split $line \t] 0] 1
}
close $handle
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend start_cells $inst
    $inst setDoNotTouch 1
  }
}
puts "eco_route: [llength $start_cells] start cells kept as they are, [dict size $added] new ones"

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
extract_routed $kit(rcx_rules)
report_scenes eco_route
clock_report eco_route $reports/clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.txt

write_db $build/eco_route/eco_route.odb
write_def $build/eco_route/eco_route.def
