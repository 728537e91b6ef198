# usage: openroad -exit -no_init scripts/check_placed.tcl, with KIT (kit.tcl), DEF, SDC_FUNC, SDC_SHIFT and TOP_RTL
# (the top RTL of the level being checked) set
source $::env(KIT)

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach vt $kit(vts) {
  foreach lib $kit(lib,SS,$vt) {
    read_liberty $lib
  }
}
foreach lib $kit(macro_libs) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# queries that match nothing stop the constraints
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

foreach mode {func shift} {
  set ::empty_queries {}
  set sdc $::env(SDC_[string toupper $mode])
  set code [catch {read_sdc $sdc} message]
  result [expr {!$code}] "sdc:$mode:read" [expr {$code ? $message : "$sdc read"}]
  result [expr {![llength $::empty_queries]}] "sdc:$mode:matches" \
    [expr {[llength $::empty_queries] ? "matches nothing: [join $::empty_queries {; }]" : "every query matches"}]

  # the shift mode holds every clock gate open, which stops clocks in the timer, so only func is held to this
  if {$mode eq "func"} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
    # an endpoint that only a set_max_delay times, such as a reset synchronizer's first stage, counts as constrained
    set open {}
    set bounded 0
    set listing 0
    foreach line [split $report "\n"] {
      if {[string match "*unconstrained endpoints*" $line]} {
        set listing 1
      } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set pins [plain_get_pins -quiet $name]
        if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
          incr bounded
        } else {
          lappend open $name
        }
      } else {
        set listing 0
      }
    }
    set unclocked 0
    regexp {There are (\d+) unclocked register} $report -> unclocked
    result [expr {![llength $open] && $unclocked == 0}] "sdc:func:constrained" \
      "[llength $open] unconstrained endpoints, $bounded bounded by set_max_delay alone, $unclocked unclocked registers"
    foreach name [lrange $open 0 19] {
      puts "  unconstrained: $name"
    }
  }
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name turned [$inst getOrient]"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
# one vector bank per four containers of the level being checked, and two head banks
set containers ""
if {![info exists ::env(TOP_RTL)] || [catch {open $::env(TOP_RTL)} top_channel]} {
  result 0 "macros:size" "no top RTL to take the size from (TOP_RTL)"
} else {
  set top_text [read $top_channel]
  close $top_channel
  if {[regexp -all {parameter\s+int\s+NUM_CONTAINERS\s*=} $top_text] != 1
      || ![regexp {parameter\s+int\s+NUM_CONTAINERS\s*=\s*(\d+)} $top_text -> containers]} {
    set containers ""
    result 0 "macros:size" "no single NUM_CONTAINERS default in $::env(TOP_RTL)"
  } else {
    puts "note: $containers containers in $::env(TOP_RTL)"
  }
}
if {$containers ne ""} {
  set want_macros [expr {$containers / 4 + 2}]
  result [expr {[llength $macros] == $want_macros && ![llength $illegal]}] "macros:legal" \
    "[llength $macros] of $want_macros macros[expr {[llength $illegal] ? ", [join $illegal {; }]" : ", fixed, inside, on grid, R0 or MY, apart"}]"
}

# supplies
set loose {}
set supply_count 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_count
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
result [expr {$supply_count > 0 && ![llength $loose]}] "supply:connected" \
  "$supply_count supply pins, [llength $loose] unconnected[expr {[llength $loose] ? ", first [lrange $loose 0 3]" : ""}]"

foreach type {POWER GROUND} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq $type && [$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  result [expr {[llength $nets] == 1}] "supply:[string tolower $type]" "special nets: $nets"
}

puts "$passed passed, $failed failed"
exit [expr {$failed || !$passed}]
