# usage: openroad -no_init -exit scripts/stage_timing.tcl, with the variables of load_design.tcl set
source [file join [file dirname [info script]] load_design.tcl]
file delete -force $out/endpoints.tsv $out/done

# setup slack of every endpoint, in ps
set count 0
set handle [open $out/endpoints.tsv w]
puts $handle "endpoint\tslack_ps"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || abs($slack) > 1e20} continue
  puts $handle "[get_full_name $pin]\t[format %.2f $slack]"
  incr count
}
close $handle
puts "stage_timing: $count timed endpoints, worst setup [format %.1f [sta::worst_slack -max]] ps, parasitics $parasitics, clocks $::env(CLOCKS)"

set handle [open $out/done w]
puts $handle "$design\t[file mtime $design]\t$parasitics\t$::env(CLOCKS)"
close $handle
