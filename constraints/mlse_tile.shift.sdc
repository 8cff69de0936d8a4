# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# flow steps after the clock tree set CLOCK_TREE_BUILT, so that the clock is
# propagated and the port budgets count from the mean register arrival
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {![info exists ::mlse_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets as in functional mode; scan_en is free and reaches every scan
# flop and clock gate, so its tree is timed
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n fwd_valid fwd_word* rev_valid rev_word* win_start win_cfg cfg_ref* res_grant scan_in* scan_en}]
set outputs [get_ports {fwd_credit rev_credit res_ready res_valid res_data* scan_out*}]
set_input_delay {*}$outside -max 450 $inputs
# hold budget of the inputs: the strip registers that launch them are
# clocked within 10 ps of the tile registers' mean arrival, and the tile's
# own registers spread over at most 25 ps (specification, Clock tree), so
# a tile register may capture up to about 25 ps after the launching
# register's clock; the tile meets that alone, without the top's margin
set hold_budget 25
set_input_delay {*}$outside -min [expr {-$hold_budget}] $inputs
set_output_delay {*}$outside -max 370 $outputs
set_output_delay {*}$outside -min 0 $outputs
