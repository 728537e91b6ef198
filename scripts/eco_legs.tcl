# usage: openroad -no_init -exit scripts/eco_legs.tcl, with the variables of load_design.tcl set
source [file join [file dirname [info script]] load_design.tcl]

# registers of the event and its legs
set event [get_cells -quiet {u_key_unit.select_error_q*}]
set counter [get_cells -quiet {u_config.u_counters.g_counter[4].count*}]
set selects [get_cells -quiet {u_key_unit.select_q*}]
set readback [get_cells -quiet {u_config.acknowledge_rdata*}]
foreach {name cells want} [list event $event 1 counter $counter 16 selects $selects 80 readback $readback 32] {
  if {[llength $cells] != $want} {
    puts "eco_legs: $name has [llength $cells] registers, want $want"
    exit 1
  }
}

proc pins_of {cells pin} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/$pin]
  }
  return $pins
}

set legs [list \
  select_to_event [pins_of $selects CLK] [pins_of $event D] \
  event_to_counter [pins_of $event CLK] [pins_of $counter D] \
  counter_to_read [pins_of $counter CLK] [pins_of $readback D] \
  any_to_counter {} [pins_of $counter D]]

# worst setup and hold path of each leg, slack in ps
set handle [open $out/legs.txt w]
foreach {leg from to} $legs {
  foreach {kind delay} {setup max hold min} {
    set ends [expr {[llength $from] ? [list -from $from -to $to] : [list -to $to]}]
    set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco_legs: no $kind path on $leg"
      exit 1
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%-17s %-5s %8.1f ps  %s -> %s" $leg $kind [get_property $path slack] $start $end]
    puts $handle $line
    puts "eco_legs: $line"
    report_checks {*}$ends -path_delay $delay -digits 1 >> $out/legs_paths.txt
  }
}
close $handle
