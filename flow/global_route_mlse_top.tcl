# the top's global route stage: flow/global_route.tcl with layer assignment
# that weighs each wire's resistance (global_route -resistance_aware)
#
# The strip's long nets (the column chains, the synchronous reset's tree, the
# scheduler's grants) cross up to eight columns in one cycle. Global routing
# without it put them on M2 to M5 wherever there was room: on trial L's tree
# database at no reserve, a reset stage of 183 ps and setup -333.1 ps at SS
# (reset_release to column 6's crossbar), against -71.0 ps, with no overflow,
# when the router assigns layers by resistance (runs/closure.rst, section
# "Layer assignment by resistance"). M2 and M3 have 3.5 to 4 times the
# resistance a micron of M6 and M7 in the kit's layer table.
#
# The stage's own calls get the option, and the router is set back to its
# plain assignment after each: the resizer reroutes the nets it changes after
# every move with the router's last setting, and with assignment by
# resistance each of those reroutes times the whole design again (the setup
# repair of the top's first such run, top T1, was in that loop after 25
# minutes without a reported iteration). The nets that repair changed are
# assigned again, by resistance, when the incremental route ends.
#
# Whatever the assignment, the resizer's reroutes during repair take the
# router's congestion setting from the call that opens them: without
# -allow_congestion, a reroute that meets the overflow left for the detailed
# router stops with GRT-0232 and then drops the wide rule net by net
# (GRT-0273), rerouting the top after each (run T3 stalled so, 92 minutes into
# design repair, and top VA, with plain assignment, 25 minutes in, while this
# option was still added only with assignment by resistance).
# The clock's first route (flow/clock_route_mlse_top.tcl) leaves wires on
# the nets of the wide rule. The incremental global route that follows each
# repair destroyed the wires of 10 of the 28 (taps 3 and 4, the trunk's third
# stage and the delay cells of columns 3 to 6, at the middle's overflow) on
# top Z, whose detailed route then routed them again; from the opening to the
# close of each incremental route those nets are marked special, which the
# global router leaves alone, and the stage stops when any of them has lost
# its wire.
set protected_nets {}
proc protect_clock_wires {on} {
  if {$on} {
    set ::protected_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        $net setSpecial
        lappend ::protected_nets $net
      }
    }
  } else {
    foreach net $::protected_nets {
      $net clearSpecial
    }
    set ::protected_nets {}
  }
}
proc report_clock_wires {step} {
  set wide 0
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr wide
      if {[$net getWire] ne "NULL"} {
        incr wired
      }
    }
  }
  puts "global route: $wired of $wide nets on the wide rule keep their wires, $step"
  if {$wired < $wide} {
    error "global route: [expr {$wide - $wired}] nets on the wide rule lost their wires ($step)"
  }
}

# After the last repair the stage routes every net again from scratch. The
# incremental routes that follow the repairs leave guides with which the
# detailed router does far worse than with the first route's: on top Z2's
# database, scratch detailed routes of the first pass counted 4,428 and
# 16,325 markers at 10% and 20% of the die from the first route's guides,
# 5,124 and 18,199 after legalization alone, and 13,898 and 51,311 (197,544
# at the end) from the stage's final guides after the repairs and their
# incremental routes (runs/closure.rst, section "The clock routed first").
# With it, top Z3's first detailed pass ended at 77,369 markers (Z 197,544),
# but setup on the new guides read -725.9 ps against -329.9 ps on the
# incremental ones, the repaired nets having been routed anew.
# ROUTE_FINAL_FULL switches it on.
set incremental_routes 0
proc final_full_route {} {
  set args [list -congestion_report_file $::out/reports/6_1_congestion_final.rpt -verbose]
  if {$::env(ROUTE_CONGESTION_ROUNDS) > 0} {
    lappend args -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS)
  }
  puts "global route: the last repair's netlist routed again from scratch"
  global_route {*}$args
}

rename global_route global_route_as_built
proc global_route {args} {
  if {"-start_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {$::env(ROUTE_RESISTANCE_AWARE) && "-resistance_aware" ni $args && "-start_incremental" ni $args} {
    lappend args -resistance_aware
  }
  if {"-start_incremental" in $args} {
    protect_clock_wires 1
  }
  utl::teeStringBegin
  set failed [catch {global_route_as_built {*}$args} message]
  set log [utl::teeStringEnd]
  if {"-end_incremental" in $args} {
    protect_clock_wires 0
  }
  report_clock_wires "after global_route $args"
  if {"-end_incremental" in $args} {
    incr ::incremental_routes
    if {$::incremental_routes == 2 && $::env(ROUTE_FINAL_FULL)} {
      final_full_route
    }
  }
  if {$::env(ROUTE_RESISTANCE_AWARE)} {
    grt::set_resistance_aware 0
  }
  if {$failed} {
    error $message
  }
  if {[regexp {GRT-011[34]} $log]} {
    error "global route: a region's reserve wrapped the capacity of an edge that has none (GRT-0113/GRT-0114)"
  }
}

# M6's reserve. The banks block M1 to M4, so over a bank's 28 um the strip's
# horizontal wiring has M6 alone; run T's tree at the 10% reserve overflowed
# there by 1,710 units, 1,703 of them horizontal, at capacity 8 a global-route
# cell over bank 3 (usage 9), where 0% left 11 edges. The reserve is for the
# detailed router's pin access and vias; over a bank no wire can drop below
# M5, and along the strip M6 carries the long through wires. M6 takes
# ROUTE_ADJUSTMENT_M6, the other layers keep ROUTE_ADJUSTMENT.
rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_as_built
proc set_global_routing_layer_adjustment {layers adjustment} {
  set_global_routing_layer_adjustment_as_built $layers $adjustment
  if {[info exists ::env(ROUTE_ADJUSTMENT_M6)] && $::env(ROUTE_ADJUSTMENT_M6) ne ""} {
    set_global_routing_layer_adjustment_as_built M6 $::env(ROUTE_ADJUSTMENT_M6)
    puts "global route: reserve $adjustment on $layers, $::env(ROUTE_ADJUSTMENT_M6) on M6"
  }
  middle_reserve
}

# The strip's middle keeps a larger reserve on M2 to M4. The free logic sits
# there at about half the cell area of its rows, a tile's density, where the
# rest of the strip averages a fifth; the global router saw capacity for the
# long nets that cross it (top U: 35 edges over, at x 330 um), while the
# detailed router left 81% of its listed M2 to M4 markers at x 250 to 375 um
# after top V's second pass. ROUTE_MIDDLE_SPAN gives the span in x (um),
# ROUTE_MIDDLE_ADJUSTMENT the reserve on M2 to M4 in it: the tile's own
# reserve, with which the tile's logic at 65% placement density routes
# clean.
#
# The reserve covers the strip's rows only, a micron inside the tile rows and
# clear of the banks by a micron: the router wraps the capacity of an edge
# that has none (over a tile or bank, M2 to M4 are blocked) to 65,535 when a
# region's reserve reaches it (GRT-0113 and GRT-0114, one thousand of them on
# a first trial over the die's full height), which opens the macros to the
# route. The stage stops on either warning.
proc middle_reserve {} {
  if {![info exists ::env(ROUTE_MIDDLE_SPAN)] || $::env(ROUTE_MIDDLE_SPAN) eq ""} {
    return
  }
  lassign $::env(ROUTE_MIDDLE_SPAN) x0 x1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom 0
  set top 1e9
  set cuts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "mlse_tile"} {
      if {[$inst getOrient] eq "MX"} {
        set bottom [expr {max($bottom, double([$box yMax]) / $dbu)}]
      } else {
        set top [expr {min($top, double([$box yMin]) / $dbu)}]
      }
    } else {
      lappend cuts [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box xMax]) / $dbu + 1.0}]]
    }
  }
  set y0 [expr {$bottom + 1.0}]
  set y1 [expr {$top - 1.0}]
  set spans [list [list $x0 $x1]]
  foreach cut $cuts {
    lassign $cut c0 c1
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend kept $span
        continue
      }
      if {$c0 > $s0} {
        lappend kept [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend kept [list $c1 $s1]
      }
    }
    set spans $kept
  }
  foreach span [lsort -real -index 0 $spans] {
    lassign $span s0 s1
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment [list $s0 $y0 $s1 $y1] -layer $layer -adjustment $::env(ROUTE_MIDDLE_ADJUSTMENT)
    }
    puts [format "global route: reserve %s on M2 to M4 at x %.3f to %.3f um, y %.3f to %.3f um" \
      $::env(ROUTE_MIDDLE_ADJUSTMENT) $s0 $s1 $y0 $y1]
  }
}

# The clock's trunk, tree and tap nets are routed already
# (flow/clock_route_mlse_top.tcl): the stage starts from that database
# instead of the tree's, and the global router routes the other nets, the
# tree builder's clock nets among them, around those wires, whose tracks it
# counts as used. The wires end on the pins of the cells where they were
# routed, so the cells on them keep their master and their place: after each
# repair any of them that the repair resized is set back to its master, and
# legalization after repair moves the other cells round them. The cells are
# not marked dont_touch, since the resizer then stops when a net that it
# buffers has a load on one of them (RSZ-3006 on a clock gate's SE pin, on
# top Y, whose first route had fixed all 770 clock nets).
#
# flow/global_route.tcl loads its database through common.tcl's load_stage,
# which common.tcl defines when that file sources it; the database is
# swapped at read_db, and the cells are listed before pin access, which comes
# first after the load.
rename read_db read_db_as_built
proc read_db {args} {
  set odb [lindex $args end]
  if {[file tail $odb] eq "5_cts.odb"} {
    set odb [file join [file dirname $odb] 6_0_clock.odb]
    puts "global route: from the routed clock, $odb"
  }
  read_db_as_built {*}[lrange $args 0 end-1] $odb
}

set clock_masters {}
rename pin_access pin_access_as_built
proc pin_access {args} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set ::clock_masters $inst [$inst getMaster]
      }
    }
  }
  puts "global route: [dict size $::clock_masters] cells on the routed wide clock nets held"
  pin_access_as_built {*}$args
}

proc keep_clock_masters {step} {
  set restored 0
  dict for {inst master} $::clock_masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "global route: after $step, $restored clock cells set back to their masters"
}
foreach command {repair_design repair_timing} {
  rename $command ${command}_as_built
  proc $command {args} "${command}_as_built {*}\$args
    keep_clock_masters $command"
}

rename detailed_placement detailed_placement_as_built
proc detailed_placement {args} {
  set held {}
  foreach inst [dict keys $::clock_masters] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement_as_built {*}$args} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
}

# after the first global route: the worst paths, and the nets that the
# global route gives no parasitics (the clock nets, routed in detail, are
# expected there), each in a report of its own
set first_estimate 1
rename estimate_parasitics estimate_parasitics_as_built
proc estimate_parasitics {args} {
  estimate_parasitics_as_built {*}$args
  if {$::first_estimate && "-global_routing" in $args} {
    set ::first_estimate 0
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $::out/reports/6_1_routed_paths.rpt
    sta::redirect_file_begin $::out/reports/6_1_routed_unannotated.rpt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    write_db $::out/6_1_routed.odb
  }
}

source flow/global_route.tcl
