# the top's clock trunk, tree and taps, routed before any other net
#
# The architecture's revision routes the trunk, tree and tap nets on their
# wide M6 and M7 rule before the signal nets and keeps their wires through
# every later route (finding CR-11). Routed with the signal nets, the clock
# nets' wide rule was what the global router gave up first: with the strip's
# middle given a larger reserve (top W), it relaxed the wide rule of one clock
# net after another while its overflow remained (runs/closure.rst, section
# "The die's middle: tops W and X").
#
# Here the nets on the wide rule, the trunk, tree and tap nets that the
# architecture names, are routed alone, global and detailed route, while
# every other net is set aside as a special net, which neither router
# routes. The marks come off before the database is written; a second step
# (flow/fix_clock_wires.py) re-encodes the wide nets' wires as FIXED, so that
# the detailed router keeps them as they are, and the global route of the
# other nets counts their tracks as used. The tree builder's nets below the
# column buffers route with the signal nets, as the architecture has it for
# the first route (top Y routed all 770 clock nets first; its markers came
# from the global route's repaired guides, not from the clock, as top Z and
# the scratch passes of runs/closure.rst show). A later detailed
# route in this session would not work: the router keeps the pin access of
# the marked state (DRT-0218 in a probe on the tile's tree), so the other
# nets are routed in sessions of their own (flow/global_route_mlse_top.tcl,
# flow/route.tcl).
source flow/common.tcl
set clock_tree_built 1
load_stage $out/5_cts.odb

set block [ord::get_db_block]
set set_aside {}
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[$net getSigType] ne "CLOCK"} {
      error "clock route: net [$net getName] on a wide rule is no clock net"
    }
    lappend wide_nets $net
    continue
  }
  $net setSpecial
  lappend set_aside $net
}
puts "clock route: [llength $wide_nets] nets on the wide rule, [llength $set_aside] other nets set aside"
if {[llength $wide_nets] == 0} {
  error "clock route: no nets on the wide rule"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $out/reports/6_0_clock_congestion.rpt -verbose
detailed_route \
  -output_drc $out/reports/6_0_clock_drc.rpt \
  -output_maze $out/reports/6_0_clock_maze.log \
  -verbose 1

# the wide nets' wires must be clean on their own: a marker left here would be
# fixed in place for every later route
if {![file exists $out/reports/6_0_clock_drc.rpt]} {
  error "clock route: no marker report"
}
set report [read [open $out/reports/6_0_clock_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} $report]
if {$markers > 0 || ([string trim $report] ne "" && $markers == 0)} {
  error "clock route: $markers markers left (reports/6_0_clock_drc.rpt)"
}
set unrouted 0
foreach net $wide_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "clock route: $unrouted nets on the wide rule without wires"
}

foreach net $set_aside {
  $net clearSpecial
}
puts "clock route: marks taken off [llength $set_aside] nets"
write_db $out/6_0_clock_routed.odb
