source $::env(KIT_DIR)/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# start cells, and those whose pins the change moved to other nets
set start {}
set channel [open $::env(START_LIST)]
while {[gets $channel name] >= 0} {
  dict set start $name 1
}
close $channel
set rewired {}
set channel [open $::env(REWIRED_LIST)]
while {[gets $channel line] >= 0} {
  if {$line ne ""} {
    dict set rewired [lindex [split $line \t] 0] 1
  }
}
close $channel

# new registers yellow, other new cells green, rewired start cells magenta
set counts {registers 0 cells 0 rewired 0}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {*FILLER*} [$master getName]]
      || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[dict exists $rewired $name]} {
      gui::highlight_inst $name 3
      dict incr counts rewired
    } else {
      continue
    }
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    gui::highlight_inst $name 1
    dict incr counts registers
  } else {
    gui::highlight_inst $name 0
    dict incr counts cells
  }
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
puts [format "eco_picture: %d new registers, %d other new cells, %d rewired start cells" \
  [dict get $counts registers] [dict get $counts cells] [dict get $counts rewired]]
if {![llength $xs]} {
  error "eco_picture: no cell of the change in $::env(DEF)"
}

# the die, then the change's area, with macros and highlights alone
set hidden {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
  Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Buffers/Inverters/Timing opt.}
  Instances/StdCells/Buffers/Inverters/Netlist {Instances/StdCells/Clock tree/Buffer/Inverter}
  {Instances/StdCells/Clock tree/Clock gate} {Instances/StdCells/Level shifter} {Instances/Physical/Fill cell}
  Instances/Physical/Endcap Instances/Physical/Welltap {Instances/Physical/Tie high/low} Instances/Physical/Other
  Misc/Instances/Pins Misc/Instances/Blockages Misc/Instances/Names Misc/Regions Blockages/Placement} {
  lappend hidden -display_option [list $control false]
}
set die [$block getDieArea]
set whole [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -width 640 -area $whole {*}$hidden [file normalize $::env(PICTURE)]

set margin 4.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -width 640 -area $area [file normalize $::env(ZOOM_PICTURE)]
