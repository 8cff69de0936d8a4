# the top's ECO on its routed database: repair on extracted parasitics, then
# an incremental global and detailed route of the nets that the repair
# changed
#
# Finding 3 of the closure issue asks that the ECO on the routed database
# resize, buffer and add delay cells, followed by a new detailed route. The
# shared ECO (flow/eco.tcl) only swaps threshold flavours unless it adds
# delay cells, and then destroys every wire and routes the block again; at
# the top that is a second full detailed route (run Z3: 16 to 17 minutes a
# pass at 14 threads), and every net's wire would be new against the
# extracted parasitics that the repair saw. The top's global route stage
# repairs design rules but not setup (TOP_ROUTE_SETUP_REPAIR 0), and its
# full reroute after the last repair read -725.9 ps at SS on its own guides
# (top Z3), on a few long nets: the reset release tree and the read
# scheduler's grant word to the banks' read addresses.
#
# Here:
#  1. the routed database is extracted in a session of its own
#     (flow/extract.tcl), since extraction drops the router's patches from
#     the database in memory;
#  2. this session reads the routed database and that SPEF at SS and FF;
#     a net that the repair creates or splits has no parasitics from it,
#     and the resizer times such nets by wire-load models (EST-0027);
#  3. within an incremental global route: design repair (slew, capacitance,
#     fanout), setup repair on the worst paths (threshold swaps, sizing, pin
#     swaps, cloning; no rebuffering) and hold repair with the HB delay
#     cells, each with the ECO's margins; the clock's cells keep their
#     masters (the trunk, tree, tap, column and delay cells are dont_touch,
#     and any other cell on a routed wide clock net is set back after each
#     repair);
#  4. only new and resized cells move in legalization: every other placed
#     cell is LOCKED around it;
#  5. the incremental global route's end routes the changed nets again; the
#     wide clock nets are marked special from its start to its end, as in
#     the global route stage, and the stage stops if any of them lost its
#     wire; then every net whose pins changed, and every net on a new,
#     resized or moved cell, loses its wire;
#  6. the detailed router routes those nets among the kept wires, and the
#     result is written as the stage's base database; its report comes from
#     a third session that extracts it again.
source flow/common.tcl
set clock_tree_built 1

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
file mkdir $out/objects

proc extract_session {odb spef {report_stage ""}} {
  set ::env(SOURCE) $odb
  set ::env(SPEF) $spef
  set ::env(REPORT_STAGE) $report_stage
  exec openroad -exit -no_splash -threads $::threads flow/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "ECO: no SPEF from the extraction of $odb"
  }
}

proc worst_ps {side corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
proc summary {tag} {
  puts [format "ECO %s: setup %s ps at SS, hold %s ps at FF" $tag [worst_ps max slow] [worst_ps min fast]]
}

# 1 and 2
set spef $out/objects/6_3_before.spef
file delete -force $spef
extract_session $out/6_2_route.odb $spef
load_stage $out/6_2_route.odb
set block [ord::get_db_block]

# the clock's cells
foreach inst [get_cells -quiet {clk_trunk_* clk_tree_* clk_tap_* clk_column_* clk_delay_*}] {
  set_dont_touch $inst
}
set clock_masters {}
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  lappend wide_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set clock_masters $inst [$inst getMaster]
    }
  }
}
puts "ECO: [llength $wide_nets] wide clock nets with wires, [dict size $clock_masters] cells on them held"
proc keep_clock_masters {step} {
  set restored 0
  dict for {inst master} $::clock_masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "ECO: after $step, $restored clock cells set back to their masters"
}

# every cell's master and place, and every net's pins, before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before $net [net_pins $net]
  }
}

# 3; the router's incremental mode opens straight on the routed database,
# where it counts the detailed wires, and the SPEF gives every net's
# parasitics. A full global route first (so that the incremental mode starts
# from routes of its own) stopped after 4 minutes with signal 11 in
# grt::GlobalRouter::mergeSegments on top Z5's routed database; the
# database's guides, restored instead, stopped it with GRT-0228 on top Z4's
# global route database (closure record).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
# pin access before the wide nets are marked (with them marked, it stopped
# with signal 11 in updateDbAccessPoints on the top)
pin_access
foreach net $wide_nets {
  $net setSpecial
}
global_route -start_incremental -allow_congestion
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
summary "before, extracted"
repair_design
keep_clock_masters repair_design
summary "after design repair"
# the worst paths only, by sizing, threshold swaps, pin swaps and cloning:
# with every violating endpoint and rebuffering (top Z5's routed database)
# the resizer spent 38 minutes failing to rebuffer the reset tree
# (RSZ-0075) without an iteration; sized alone it took the worst path from
# -602.9 to -280.8 ps in about four minutes
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_buffering \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
keep_clock_masters "setup repair"
summary "after setup repair"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
# the shift enable's hold paths, with its minimum delay of shift mode only
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
keep_clock_masters "hold repair"
summary "after hold repair"

# 4
set held {}
set changed 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    incr added
    continue
  }
  if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "ECO: $added new cells, $changed cells of another master, [llength $held] cells held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $held {
  if {[$inst getLocation] ne [lindex [dict get $before $inst] 1]} {
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved held cells moved in legalization"
}

# 5
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/6_3_congestion.rpt
foreach net $wide_nets {
  $net clearSpecial
}
set lost 0
foreach net $wide_nets {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  error "ECO: $lost wide clock nets lost their wires in the incremental global route"
}
# every net whose pins changed loses its wire, so that it is routed again
# whole: on top Z5's routed database the incremental route kept the wire of
# a scan enable net whose loads the hold repair had changed, and the
# detailed router then stopped with DRT-1231 on one of its pins; with that
# net's wire destroyed it ran on (closure record)
set repinned 0
dict for {net pins} $pins_before {
  if {[$net getWire] ne "NULL" && [net_pins $net] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
foreach net [$block getNets] {
  if {![dict exists $pins_before $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
# and so does every net on a new, resized or moved cell
set wide_set {}
foreach net $wide_nets {
  dict set wide_set $net 1
}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $wide_set $net] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
puts "ECO: $repinned nets with changed or moved pins lose their wires"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $unrouted nets to route in detail"

# 6
set route_args [list -output_drc $out/reports/6_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {$::env(ROUTE_ITERATIONS) > 0} {
  lappend route_args -droute_end_iter $::env(ROUTE_ITERATIONS)
}
# The detailed router can stop at its start with DRT-1231 on a pin of a net
# that kept its wire (top Z5: a scan enable net that no repair touched, and
# whose own pins lost no access point); that net then loses its wire and
# the route starts again, at most ten times
set attempts 0
while 1 {
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if {!$failed} {
    break
  }
  if {[incr attempts] > 10 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error "ECO: detailed route stopped: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "ECO: detailed route stopped on $pin, whose net has no wire to remove: $message"
  }
  puts "ECO: $pin without an access point; the wire of [[$iterm getNet] getName] is removed and the route starts again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
if {![design_is_routed]} {
  error "ECO: unrouted nets after the detailed route"
}
global_connect
write_db $out/6_3_eco_base.odb
# no threshold swaps after the route: flow/eco_swaps.tcl applies none
close [open $out/6_3_eco_swaps.txt w]

extract_session $out/6_3_eco_base.odb $out/objects/6_3_routed.spef 6_3_eco
