source $env(KIT_DIR)/kit.tcl
set out $env(BUILD)/synth
set top $env(TOP)

set corner SS
set effort high
set figures {}

set_thread_count $env(THREADS)

# every threshold of the slow corner, macros last so that the cells give the units
foreach vt $kit(vts) {
  foreach lib $kit(lib,$corner,$vt) {
    read_liberty $lib
  }
}
foreach lib $kit(macro_libs) {
  read_liberty $lib
}
set_dont_use $kit(dont_use)
read_lef $kit(tech_lef)
read_lef {*}$kit(cell_lefs) {*}$kit(macro_lefs)
flow_source $env(KIT_DIR)/layer_rc.tcl
set_layout_estimate -figures $figures

# registers stay as written, so that sign-off's register matching and the scan chains see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$argv
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

synthesize -effort $effort -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_netlist $out/synth.v

# summary: placed-cell estimate, area and threshold mix
set count 0
set area 0.0
array set by_vt {RVT 0 LVT 0 SLVT 0}
set channel [open $out/cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\d+)\s+([\d.]+)\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> number cell_area tag]} {
    incr count $number
    set area [expr {$area + $cell_area}]
    switch $tag {
      R { incr by_vt(RVT) $number }
      L { incr by_vt(LVT) $number }
      SL { incr by_vt(SLVT) $number }
    }
  }
}
close $channel
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $count]
puts $summary [format "area %.1f um2 (standard cells)" $area]
puts $summary [format "slvt %.1f%% (rvt %d, lvt %d, slvt %d)" [expr {$count ? 100.0 * $by_vt(SLVT) / $count : 0}] $by_vt(RVT) $by_vt(LVT) $by_vt(SLVT)]
puts $summary [format "registers %d" [llength [all_registers]]]

# worst slack of the layout estimate; report_checks times unbuffered nets and ideal wires
set worst ""
set channel [open $out/estimate.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Path from .* slack (-?[\d.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
close $channel
if {$worst eq ""} {
  error "synthesis: the estimate report holds no path"
}
puts $summary [format "worst %.1f ps by the layout estimate" $worst]
close $summary
