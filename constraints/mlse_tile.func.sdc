# clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# flow steps after the clock tree set CLOCK_TREE_BUILT, so that the clock is
# propagated and the port budgets count from the mean register arrival
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads; the views of the hardened tile are written without
# drivers, because a driver on clk would add its delay to every arc
if {![info exists ::mlse_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
#
# Every tile port meets a register in the strip: the stream, reset and
# configuration registers drive the inputs, and the egress sequencer takes the
# outputs. The top's share of each cycle, at SS with 10 fF on a net:
#
#   strip register clock to output (SDFHx2)       120 ps   inputs only
#   strip to port edge, up to 60 um, 2 buffers    130 ps
#   strip register setup                           40 ps   outputs only
#   clock arrival, strip registers against tile    50 ps
#   margin for hold buffers and detours           150 ps
#
# This gives the top 450 ps before a tile input and 370 ps after a tile
# output. The tile keeps 412 ps from input port to register and 492 ps from
# register to output port, of which its edge registers need about 200.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n fwd_valid fwd_word* rev_valid rev_word* win_start win_cfg cfg_ref* res_grant scan_in*}]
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
