# usage: openroad -no_init -exit scripts/path_cells.tcl, with the variables of load_design.tcl set and ENDPOINTS
# naming a file of endpoint pins, one a line
source [file join [file dirname [info script]] load_design.tcl]
file delete -force $out/path_cells.tsv

set wanted {}
set input [open $::env(ENDPOINTS)]
while {[gets $input line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend wanted [string trim $line]
  }
}
close $input
if {[llength $wanted] == 0} {
  puts "path_cells: no endpoints in $::env(ENDPOINTS)"
  exit 1
}

# cells of the worst setup path to each endpoint, the launch clock path apart from the data path
set handle [open $out/path_cells.tsv.part w]
puts $handle "endpoint\tpart\tinstance\tmaster"
set traced 0
foreach name $wanted {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "path_cells: no pin $name"
    exit 1
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "path_cells: no path to $name"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set seen {}
  set part clock
  foreach point [get_property $path points] {
    set object [get_property $point pin]
    if {[get_full_name $object] eq $start} {
      set part data
    }
    set instance [get_cells -quiet -of_objects $object]
    if {$instance eq ""} {
      continue
    }
    set key "$part [get_full_name $instance]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    puts $handle "$name\t$part\t[get_full_name $instance]\t[get_property $instance ref_name]"
  }
  incr traced
}
close $handle
file rename -force $out/path_cells.tsv.part $out/path_cells.tsv
puts "path_cells: $traced paths traced"
