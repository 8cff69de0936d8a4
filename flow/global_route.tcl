source flow/common.tcl
set clock_tree_built 1
load_stage $out/5_cts.odb

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# global route
pin_access
# a level may leave the last overflow to the detailed router, after a set
# number of the global router's rounds
set congestion_args {}
if {$::env(ROUTE_CONGESTION_ROUNDS) > 0} {
  set congestion_args [list -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS)]
}
global_route -congestion_report_file $out/reports/6_1_congestion.rpt -verbose {*}$congestion_args
estimate_parasitics -global_routing
report_stage 6_1_routed

# the placed clock trunk, taps, column buffers and their delay cells are
# balanced already, so repair leaves them alone
foreach inst [get_cells -quiet {clk_trunk_* clk_tree_* clk_tap_* clk_column_* clk_delay_*}] {
  set_dont_touch $inst
}

# design and setup repair against global-route parasitics, each followed by
# legalization and an incremental reroute of the nets it changed; the top's
# slew misses (2,622 pins in run H) came from skipping this
global_route -start_incremental
if {$::env(ROUTE_DESIGN_REPAIR)} {
  repair_design
}
if {$::env(ROUTE_SETUP_REPAIR)} {
  repair_timing -setup \
    -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT) \
    -repair_tns 100
}
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/6_1_congestion_setup.rpt
estimate_parasitics -global_routing
report_stage 6_1_setup

# the platform's dont-use list bars the HB delay cells with its *xp* pattern;
# without them hold repair strings BUFx2 cells and crowds the input corner
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold \
  -hold_margin $::env(HOLD_MARGIN) \
  -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

# the shift enable is held at 0 in functional mode and timed in shift mode,
# where it arrives at the mean clock arrival; only its minimum delay is set
# here, so that its hold paths are repaired and setup stays at 889 ps
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold \
  -hold_margin $::env(HOLD_MARGIN) \
  -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/6_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_1_grt
global_connect
write_db $out/6_1_grt.odb
