# usage: openroad -no_init -exit scripts/rc_paths.tcl, with the variables of load_design.tcl set and ENDPOINTS
# naming a file of endpoint pins, one a line; a routed DEF also gets the routed length of each net on the paths
source [file join [file dirname [info script]] load_design.tcl]

# worst setup path to each endpoint, clock paths expanded; a second pass follows the other session's paths
if {![info exists ::env(FOLLOW)] || $::env(FOLLOW) eq ""} {
  set pins {}
  set input [open $::env(ENDPOINTS)]
  while {[gets $input line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "rc_paths: no pin $name"
      exit 1
    }
    lappend pins $pin
  }
  close $input
  if {[llength $pins] == 0} {
    puts "rc_paths: no endpoints in $::env(ENDPOINTS)"
    exit 1
  }

  report_checks -to $pins -path_delay max -endpoint_path_count 1 -group_path_count [expr {[llength $pins] + 10}] \
    -format json -fields {slew cap fanout} -digits 4 > $out/paths.json.part
  file rename -force $out/paths.json.part $out/paths.json

  set text [read [set handle [open $out/paths.json]]]
  close $handle
  # an endpoint may get a path in more than one group
  set count [regexp -all {"endpoint": } $text]
  set reached [llength [lsort -unique [regexp -all -inline {"endpoint": "[^"]+"} $text]]]
  puts "rc_paths: $count paths to $reached of [llength $pins] endpoints"
  if {$reached != [llength $pins]} {
    exit 1
  }
}

# the other session's path to each endpoint, through the same pins where they still exist
if {[info exists ::env(FOLLOW)] && $::env(FOLLOW) ne ""} {
  file delete -force $out/followed.json
  close [open $out/followed.json.part w]
  set input [open $::env(FOLLOW)]
  set followed 0
  set lost 0
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] name from through
    set start [get_pins -quiet $from]
    if {$start eq ""} {
      set start [get_ports -quiet $from]
    }
    set end [get_pins -quiet $name]
    if {$end eq ""} {
      set end [get_ports -quiet $name]
    }
    if {$start eq "" || $end eq ""} {
      puts "rc_paths: no pin $from or $name"
      exit 1
    }
    set arguments {}
    foreach pin $through {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        incr lost
        continue
      }
      lappend arguments -through $object
    }
    report_checks -from $start {*}$arguments -to $end -path_delay max -format json -fields {slew cap} -digits 4 \
      >> $out/followed.json.part
    incr followed
  }
  close $input
  file rename -force $out/followed.json.part $out/followed.json
  puts "rc_paths: $followed paths followed, $lost of their pins not in this design"
}

# routed length and vias of the nets on the paths
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
  set text [read [set handle [open $out/paths.json]]]
  close $handle
  if {[file exists $out/followed.json]} {
    append text [read [set handle [open $out/followed.json]]]
    close $handle
  }
  set names [lsort -unique [regexp -all -inline {"net": "[^"]+"} $text]]
  set nets {}
  foreach item $names {
    regexp {"net": "([^"]+)"} $item -> name
    lappend nets [get_nets [string map {\\\\ \\} $name]]
  }
  report_wire_length -net $nets -detailed_route -verbose -file $out/wire_length.csv
  puts "rc_paths: routed length of [llength $nets] nets"
}
