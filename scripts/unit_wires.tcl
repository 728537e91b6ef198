# run by make unit-wires, with KIT, DESIGN (a global-route database), UNIT and OUT set
source $::env(KIT)
source [file join [file dirname [info script]] .. flow units.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set unit $::env(UNIT)
set out $::env(OUT)
file mkdir $out

set design $::env(DESIGN)
if {![file exists $design]} {
  puts "unit_wires: no $design"
  exit 1
}
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_db $design
set block [ord::get_db_block]

# a database without its routes would be routed afresh, and measure another layout
if {![grt::have_routes]} {
  puts "unit_wires: $design holds no global routes"
  exit 1
}

# cells of the unit and their centroids
set cells 0
set registers 0
set sum {0.0 0.0}
set register_sum {0.0 0.0}
foreach {inst name} [cell_units $block] {
  if {$name ne $unit} {
    continue
  }
  set in_unit($inst) 1
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sum [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}]]
  incr cells
  if {[string match $unit.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register_sum [list [expr {[lindex $register_sum 0] + $x}] [expr {[lindex $register_sum 1] + $y}]]
    incr registers
  }
}
if {$cells == 0 || $registers == 0} {
  puts "unit_wires: no cells of $unit in $design"
  exit 1
}

# nets with a driver or a load in the unit, split into those wholly inside it and those that leave it
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set inside 0
  set outside [expr {[llength [$net getBTerms]] > 0}]
  foreach term [$net getITerms] {
    if {[info exists in_unit([$term getInst])]} {
      set inside 1
    } else {
      set outside 1
    }
  }
  if {$inside} {
    set name [string map {\\ {}} [$net getName]]
    set kind($name) [expr {[$net getSigType] eq "CLOCK" ? "clock" : ($outside ? "leaving" : "internal")}]
    lappend names [$net getName]
  }
}

file delete $out/$unit.csv
report_wire_length -net $names -global_route -file $out/$unit.csv
if {![file exists $out/$unit.csv]} {
  puts "unit_wires: the router reported no lengths"
  exit 1
}
set length {internal 0.0 leaving 0.0 clock 0.0}
set count {internal 0 leaving 0 clock 0}
set handle [open $out/$unit.csv]
gets $handle
while {[gets $handle line] >= 0} {
  set words [split [string map {, " "} [string trim $line]]]
  set words [lsearch -all -inline -not -exact $words {}]
  if {[llength $words] < 3 || ![string is double -strict [lindex $words 2]]} {
    close $handle
    error "unit_wires: unparsed line '$line' in $out/$unit.csv"
  }
  set name [string map {\\ {}} [lindex $words 1]]
  if {![info exists kind($name)]} {
    close $handle
    error "unit_wires: net $name of the report is not one of the unit's"
  }
  dict set length $kind($name) [expr {[dict get $length $kind($name)] + [lindex $words 2]}]
  dict incr count $kind($name)
}
close $handle
if {[tcl::mathop::+ {*}[dict values $count]] < 0.99 * [llength $names]} {
  error "unit_wires: lengths of [tcl::mathop::+ {*}[dict values $count]] of the [llength $names] nets reported"
}

puts [format "unit_wires: %s %d cells, %d registers, cell centroid (%.1f, %.1f), register centroid (%.1f, %.1f)" \
  $unit $cells $registers [expr {[lindex $sum 0] / $cells}] [expr {[lindex $sum 1] / $cells}] \
  [expr {[lindex $register_sum 0] / $registers}] [expr {[lindex $register_sum 1] / $registers}]]
foreach class {internal leaving clock} {
  puts [format "unit_wires: %s %-8s %6d nets %10.1f um" $unit $class [dict get $count $class] [dict get $length $class]]
}
puts [format "unit_wires: %s signal   %6d nets %10.1f um" $unit \
  [expr {[dict get $count internal] + [dict get $count leaving]}] [expr {[dict get $length internal] + [dict get $length leaving]}]]
