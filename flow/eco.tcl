source flow/common.tcl
set clock_tree_built 1
load_stage $out/6_2_route.odb

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_cell $::env(ECO_HOLD_CELL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/objects/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/objects/$tag.spef
  }
}

# the worst path end over every path group, or nothing
proc worst_end {side corner args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_ps {side corner} {
  set worst [worst_end $side $corner]
  if {$worst eq ""} {
    return inf
  }
  return [format %.1f [get_property $worst slack]]
}

proc summary {tag} {
  puts [format "%s: setup %s ps at SS, hold %s ps at FF" $tag [slack_ps max slow] [slack_ps min fast]]
}

# the next faster flavour of a master, or nothing
proc faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set target [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$target]]} {
        return $target
      }
      return ""
    }
  }
  return ""
}

proc slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set target [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$target]]} {
        return $target
      }
      return ""
    }
  }
  return ""
}

proc masters_now {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# extraction drops the router's patches from the database in memory, so the
# stage's result is the routed database with this session's threshold swaps
# applied in a session of its own
set masters [masters_now]
file copy -force $out/6_2_route.odb $out/6_3_eco_base.odb

file mkdir $out/objects
extract 6_3_before
summary "before ECO"

# setup: the cells of each failing path move one threshold flavour faster;
# the flavours share footprint and pins, so no wire changes
proc swap_faster {margin} {
  set swaps 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set chosen [path_cells $ends faster]
    if {![dict size $chosen]} {
      puts "setup round $round: [llength $ends] endpoints below $margin ps, no faster flavour left on their paths"
      break
    }
    dict for {name target} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      incr swaps
    }
    puts "setup round $round: [llength $ends] endpoints below $margin ps, [dict size $chosen] cells one flavour faster"
  }
  return $swaps
}

# the cells that drive each path, with the master that the step gives them
proc path_cells {ends step} {
  set chosen {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $chosen $name]} {
        continue
      }
      set target [$step [get_property $inst ref_name]]
      if {$target ne ""} {
        dict set chosen $name $target
      }
    }
  }
  return $chosen
}

set swaps [swap_faster $setup_margin]
summary "after $swaps threshold swaps"

# hold: a delay cell in front of each failing endpoint, where its setup at
# the slow corner can pay for it
set hold_master [lindex [get_lib_cells */$hold_cell] 0]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
set inserted {}
proc repair_hold {mode} {
  global hold_margin setup_margin hold_master inserted block dbu
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    # endpoints by name first: a netlist edit invalidates the path ends
    set pins {}
    foreach path_end $ends {
      lappend pins [get_full_name [get_property $path_end endpoint]]
    }
    set count 0
    set skipped 0
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        incr skipped
        continue
      }
      set setup_end [worst_end max slow -to $pin]
      set setup [expr {$setup_end ne "" ? [get_property $setup_end slack] : "inf"}]
      if {$setup < 60 + $setup_margin} {
        puts "hold $mode: $pin_name left, setup slack $setup ps cannot pay for a delay cell"
        incr skipped
        continue
      }
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      set db_pin [sta::sta_to_db_pin $pin]
      set box [[$db_pin getInst] getBBox]
      set index [llength $inserted]
      set name eco_hold_$index
      insert_buffer -load_pins $pin -buffer_cell [get_name $hold_master] \
        -buffer_name $name -net_name eco_hold_net_$index \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      lappend inserted $name
      incr count
    }
    puts "hold $mode round $round: [llength $ends] endpoints below $hold_margin ps, $count delay cells, $skipped left"
    if {!$count} {
      break
    }
  }
}

# delay cells mean a second detailed route, which a level can leave out
if {$::env(ECO_DELAY_CELLS)} {
  repair_hold func
  summary "after functional hold"

  # the shift enable's hold paths, with its minimum delay of shift mode only,
  # so that setup stays at 889 ps
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  repair_hold shift
  summary "after shift hold"
}

# the new cells are legalised with every other cell held in place
# (insert_buffer appends a number to the names that it is given, so the new
# cells are told apart from the old by the database's own objects)
set held {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# with new cells the block is routed again from a fresh global route; the
# router's incremental mode left broken nets behind on this database
puts "ECO: $swaps threshold swaps, [llength $added] delay cells"
if {[llength $added]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  # the tile's first such route left a few edges over (GRT-0116 after its
  # extra rounds), which the detailed router then clears
  global_route -allow_congestion -congestion_report_file $out/reports/6_3_congestion.rpt
  detailed_route -output_drc $out/reports/6_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed routing"
  }
}
global_connect

# a last pass on the new wiring swaps flavours only, faster on setup misses
# and slower on hold misses whose setup can spare it
if {[llength $added]} {
  write_db $out/6_3_eco_base.odb
  set masters [masters_now]
  extract 6_3_routed
  summary "after the ECO's routing"
}
set late_swaps [swap_faster 0]
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
  -endpoint_path_count 1 -slack_max 0]
set slowed 0
dict for {name target} [path_cells $ends slower] {
  set cell [get_cells $name]
  set setup_end [worst_end max slow -through [get_pins -of_objects $cell -filter "direction==output"]]
  if {$setup_end ne "" && [get_property $setup_end slack] < 30} {
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  incr slowed
}

# a hold miss left on a path with no slower cell: the last clock buffer in
# front of its launching flop one flavour slower (same footprint), kept only
# where the worst hold improves and the worst setup stays at the ECO's setup
# margin or at what it was before, whichever is lower
set clock_slowed 0
for {set round 0} {$round < 20} {incr round} {
  set end [worst_end min fast -slack_max 0]
  if {$end eq ""} {
    break
  }
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    break
  }
  # the path starts at the flop's output; its clock pin is CLK on this kit
  set clock_pin ""
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    puts "hold: [get_full_name $start] left, its cell has no CLK pin"
    break
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
  if {![llength $drivers]} {
    break
  }
  set buffer [[lindex $drivers 0] instance]
  set old_master [get_property $buffer ref_name]
  set target [slower $old_master]
  if {$target eq ""} {
    puts "hold: [get_full_name $start] left, its clock buffer has no slower flavour"
    break
  }
  set setup_before [slack_ps max slow]
  set hold_before [slack_ps min fast]
  replace_cell $buffer [lindex [get_lib_cells */$target] 0]
  set setup_after [slack_ps max slow]
  set hold_after [slack_ps min fast]
  if {$hold_after <= $hold_before || $setup_after < min($setup_before, $setup_margin)} {
    replace_cell $buffer [lindex [get_lib_cells */$old_master] 0]
    puts "hold: [get_full_name $buffer] to $target refused (setup $setup_after ps, hold $hold_after ps)"
    break
  }
  puts "hold: [get_full_name $buffer] to $target for [get_full_name $start] (setup $setup_after ps, hold $hold_after ps)"
  incr clock_slowed
}

set channel [open $out/6_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
puts "ECO last pass: $late_swaps cells faster, $slowed slower, $clock_slowed clock buffers slower"
summary "after ECO"
report_stage 6_3_eco
set stage_name 6_3_eco
source flow/paths.tcl
