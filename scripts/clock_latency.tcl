# usage: openroad -no_init -exit scripts/clock_latency.tcl, with the variables of load_design.tcl and CLOCK set
source [file join [file dirname [info script]] load_design.tcl]
file delete -force $out/sinks.tsv $out/done
set clock_name $::env(CLOCK)
set clock [get_clocks $clock_name]

# registers of the clock, and every macro clock pin, whichever clock reaches it
set sinks {}
foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
  dict set sinks [get_full_name $pin] register
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] macro
    }
  }
}

# arrival of the rising edge at each sink, late and with the constraints' derates, and the fanout of its net
set handle [open $out/sinks.tsv w]
set net_loads {}
puts $handle "sink\tkind\tarrival_ps\tclocks\tnet_loads"
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  set clocks {}
  foreach reaching [get_property $pin clocks] {
    lappend clocks [get_full_name $reaching]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net]} {
    set net_name [get_full_name $net]
    if {![dict exists $net_loads $net_name]} {
      dict set net_loads $net_name [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    set loads [dict get $net_loads $net_name]
  }
  puts $handle "$name\t$kind\t$arrival\t[join $clocks ,]\t$loads"
}
close $handle
puts "clock_latency: [dict size $sinks] sinks of $clock_name and the macros"

set handle [open $out/done w]
puts $handle "$design $parasitics $::env(CLOCKS)"
close $handle
