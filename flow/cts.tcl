source flow/common.tcl
load_stage $out/4_place.odb

# the RTL's x1 clock gates drive whole register banks, and each stage of
# the tree behind them costs insertion delay, so they are upsized first
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# the top's trunk and taps are placed by script; the tree builder then works
# below them only
set tree_args {}
if {$design eq "mlse_top"} {
  source flow/clock_trunk_mlse_top.tcl
}

# clock tree from the clk pin, LVT buffers
repair_clock_inverters
clock_tree_synthesis {*}$tree_args \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# the tree builder hangs some registers on upper buffer nets that cross the
# tile, where the slew at the far end broke the 60 ps limit at TT; those
# whose slew at SS exceeds CLOCK_LEAF_SLEW, with placement parasitics, get a
# leaf buffer of their own
if {$design eq "mlse_tile"} {
  set upper {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] < $::env(CLOCK_LEAF_SLEW)} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[regexp {^(BUF|ICG)} [get_property [$load instance] ref_name]]} {
        dict lappend upper [get_full_name $net] $pin
        break
      }
    }
  }
  set leaf_master [lindex $::env(CTS_BUFFERS) 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  dict for {net pins} $upper {
    set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
    insert_buffer -load_pins $pins -buffer_cell $leaf_master \
      -buffer_name clk_lone_$index -net_name clk_lone_${index}_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr index
  }
  puts "registers on upper tree nets: [llength [concat {*}[dict values $upper]]] on $index nets, a leaf buffer each net"
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew > $out/reports/5_cts_skew.rpt
report_clock_latency -include_internal_latency > $out/reports/5_cts_latency.rpt
report_stage 5_1_tree
if {$design eq "mlse_top"} {
  source flow/clock_balance_mlse_top.tcl
}

# the port budgets move to the mean register arrival only once the tree
# exists, so the constraints are read again before any repair
set ::clock_tree_built 1
read_constraints func
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
}
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup \
  -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT) \
  -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_stage 5_2_setup

# the platform's dont-use list bars the HB delay cells with its *xp* pattern;
# without them hold repair strings BUFx2 cells and crowds the input corner
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold \
  -hold_margin $::env(HOLD_MARGIN) \
  -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
set stage_name 5_cts
source flow/paths.tcl
global_connect
write_db $out/5_cts.odb
