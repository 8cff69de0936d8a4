source flow/common.tcl
set clock_tree_built 1
load_stage $out/6_1_grt.odb

# detailed route on the global route's guides, which the database keeps; a
# level may bound the router's passes (0 leaves the tool's own limit)
set route_args [list \
  -output_drc $out/reports/6_2_route_drc.rpt \
  -output_maze $out/reports/6_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1]
if {$::env(ROUTE_ITERATIONS) > 0} {
  lappend route_args -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route {*}$route_args

# antennas; the kit's LEF has no antenna rules, so this normally finds none
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/6_2_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets after detailed routing"
}
report_design_area
write_db $out/6_2_route.odb
