source $::env(KIT)
set top $::env(TOP)
read_lef $kit(tech_lef)
read_lef $::env(LEF)

set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  error "check_views: no macro $top in $::env(LEF)"
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [ord::dbu_to_microns $value] }
}

set handle [open $::env(OUT) w]
puts $handle [join [list macro $top [$master getType] [format %.4f [ord::dbu_to_microns [$master getWidth]]] \
  [format %.4f [ord::dbu_to_microns [$master getHeight]]]] \t]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $handle [join [list layer [$layer getName] [$layer getRoutingLevel]] \t]
  }
}
foreach term [$master getMTerms] {
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      puts $handle [join [concat pin [list [$term getName] [$term getSigType] [$term getIoType] $layer_name] \
        [microns $box]] \t]
      incr shapes
    }
  }
  if {!$shapes} {
    puts $handle [join [list pin [$term getName] [$term getSigType] [$term getIoType] - - - - -] \t]
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  puts $handle [join [concat obs [list [$layer getName]] [microns $box]] \t]
}
close $handle
puts "check_views: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstruction shapes"
