source flow/common.tcl
set clock_tree_built 1

# leakage of one corner, in a session that reads that corner's libraries only
if {[info exists ::env(VT_RECOVERY_POWER)]} {
  set corner $::env(VT_RECOVERY_POWER)
  read_libraries [list $corner]
  read_db $::env(VT_RECOVERY_POWER_DB)
  read_constraints func
  utl::teeStringBegin
  report_power -corner $corner -digits 6
  set report [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macros]} {
    error "no leakage figure in the power report of $corner"
  }
  puts "leakage $corner $total $macros"
  exit
}

set source [expr {[info exists ::env(VT_RECOVERY_SOURCE)] ? $::env(VT_RECOVERY_SOURCE) : "$out/6_3_eco.odb"}]
set result $::env(VT_RECOVERY_ODB)
set margin $::env(VT_RECOVERY_MARGIN)
set stage [file rootname [file tail $result]]
set start_time [clock seconds]
load_stage $source
set block [ord::get_db_block]

# parasitics of the ECO's last route
#
# The SPEF is read, not extracted here, because extraction drops the router's
# patches from the database in memory and this stage writes that database.
# The ECO's second extraction is used only when it is newer than the first,
# so that a file left by an earlier run is not taken.
if {[info exists ::env(VT_RECOVERY_SPEF)]} {
  set spef $::env(VT_RECOVERY_SPEF)
} else {
  set spef $out/objects/6_3_before.spef
  set routed $out/objects/6_3_routed.spef
  if {[file exists $routed] && [file mtime $routed] >= [file mtime $spef]} {
    set spef $routed
  }
}
# "placement" is for trials on a database that has no route yet; its
# figures are estimates and the report says so
if {$spef eq "placement"} {
  puts "parasitics estimated from placement, not from a route"
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  # the clock tree's dummy loads drive no net, which no SPEF can cover
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength $net]} {
      lappend missing $name
    }
  }
  if {![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $missing]} {
    error "$spef leaves drivers of $source unannotated: [lrange $missing 0 9]"
  }
}

proc worst {side corner} {
  set slack inf
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}

# endpoints under the margin with the slack of each, over every path group
proc under_margin {side corner} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

set checks {{max slow} {max fast} {min slow} {min fast}}
proc slack_summary {} {
  set figures {}
  foreach check $::checks {
    lappend figures [format %.1f [worst {*}$check]]
  }
  return [format "setup %s ps at SS, %s ps at FF, hold %s ps at SS, %s ps at FF" {*}$figures]
}

proc leakage {odb tag} {
  set figures {}
  foreach corner {typical slow} {
    set log [exec env VT_RECOVERY_POWER=$corner VT_RECOVERY_POWER_DB=$odb \
      openroad -exit -no_splash -threads 1 flow/vt_recovery.tcl 2>@1]
    set channel [open $::out/logs/${::stage}_power_${tag}_$corner.log w]
    puts $channel $log
    close $channel
    if {![regexp -line "^leakage $corner (\\S+) (\\S+)$" $log -> total macros]} {
      error "the $corner power session on $odb gave no leakage figure"
    }
    dict set figures $corner [list $total $macros]
  }
  return $figures
}

# starting point
file mkdir $out/logs
set baseline {}
foreach check $checks {
  dict set baseline $check [under_margin {*}$check]
}
set census_before [vt_census]
set slack_before [slack_summary]
set leakage_before [leakage $source before]
puts "before: $slack_before"

# candidates
#
# LVT and SLVT cells outside the clock network and not marked dont_touch,
# each one flavour slower on the same footprint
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

proc candidates {} {
  set found {}
  set db [ord::get_db]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock]} {
      continue
    }
    set target [slower [$master getName]]
    if {$target eq ""} {
      continue
    }
    set target_master [$db findMaster $target]
    if {$target_master eq "NULL" || [$target_master getWidth] != [$master getWidth] || [$target_master getHeight] != [$master getHeight]} {
      continue
    }
    set clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    set slack [cell_slack $cell]
    if {!$clock && $slack >= $::margin} {
      lappend found [list $cell [$master getName] $target $slack]
    }
  }
  return [lsort -real -decreasing -index 3 $found]
}

proc cell_slack {cell} {
  set slack inf
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# endpoints that a batch pushed under the margin or further under it, with
# the cells on their worst paths
proc damage {} {
  global baseline checks
  set names {}
  set broken 0
  foreach check $checks {
    lassign $check side corner
    set before [dict get $baseline $check]
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      # a hundredth of a picosecond covers rounding in the incremental update
      if {[dict exists $before $name] && $slack >= [dict get $before $name] - 0.01} {
        continue
      }
      incr broken
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          dict set names [$pin instance] 1
        }
      }
    }
  }
  return [list $broken $names]
}

proc swap {cell master} {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# recovery
#
# Batches go from the most slack down. A batch that breaks the margin first
# gives back the cells on the broken paths and then, if that is not enough,
# the whole batch. Each later pass takes only the cells given back and the
# cells kept, one flavour further, in batches an eighth the size. A pass
# checks at most 64 batches, because each check retimes the whole block.
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set list [candidates]
set batch [expr {max(1, [llength $list] / 8)}]
puts "[llength $list] candidates with setup slack of at least $margin ps"
for {set pass 1} {$pass <= 3 && [llength $list]} {incr pass} {
  set kept 0
  set refused 0
  set retry {}
  for {set index 0} {$index < [llength $list]} {incr index $batch} {
    # slacks first and swaps after, because a query after each swap would
    # update the timing once a cell
    set chunk {}
    set chosen {}
    foreach entry [lrange $list $index [expr {$index + $batch - 1}]] {
      lassign $entry cell from to
      if {[cell_slack $cell] >= $margin} {
        lappend chosen $entry
      }
    }
    foreach entry $chosen {
      lassign $entry cell from to
      swap $cell $to
      dict set chunk $cell $from
    }
    if {![dict size $chunk]} {
      continue
    }
    lassign [damage] broken names
    if {$broken} {
      dict for {cell from} $chunk {
        if {[dict exists $names $cell]} {
          swap $cell $from
          dict unset chunk $cell
          dict set retry $cell 1
          incr refused
        }
      }
      lassign [damage] broken names
      if {$broken} {
        dict for {cell from} $chunk {
          swap $cell $from
          dict set retry $cell 1
          incr refused
        }
        set chunk {}
      }
    }
    dict for {cell from} $chunk {
      dict set retry $cell 1
    }
    incr kept [dict size $chunk]
  }
  puts "pass $pass: [llength $list] candidates in batches of $batch, $kept swaps kept, $refused given back"
  if {$batch == 1} {
    break
  }
  set list [lmap entry [candidates] {expr {[dict exists $retry [lindex $entry 0]] ? $entry : [continue]}}]
  set batch [expr {max(1, $batch / 8, ([llength $list] + 63) / 64)}]
}

# swaps from the starting database, each cell once
set swaps {}
set moves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {[dict exists $original $name] && [dict get $original $name] ne $now} {
    lappend swaps [list $name [dict get $original $name] $now]
    regexp {_ASAP7_75t_(R|L|SL)$} [dict get $original $name] -> from
    regexp {_ASAP7_75t_(R|L|SL)$} $now -> to
    dict incr moves "$from to $to"
  }
}
set channel [open $out/${stage}_swaps.txt w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel

# the database is written as read, with only its masters changed
write_db $result
set slack_after [slack_summary]
set census_after [vt_census]
puts "after [llength $swaps] swaps: $slack_after"
set leakage_after [leakage $result after]

set channel [open $out/reports/${stage}_recovery.rpt w]
puts $channel "source $source"
puts $channel "parasitics [expr {$spef eq "placement" ? "estimated from placement (trial only)" : $spef}]"
puts $channel "margin $margin ps, setup and hold at SS and FF"
puts $channel ""
puts $channel "before: [lindex $census_before 0] cells, [lindex $census_before 1]"
puts $channel "after:  [lindex $census_after 0] cells, [lindex $census_after 1]"
puts $channel "swaps: [llength $swaps] ([join [lmap {move count} $moves {format "%s %d" $move $count}] {, }])"
puts $channel ""
puts $channel "before: $slack_before"
puts $channel "after:  $slack_after"
puts $channel ""
puts $channel [format "%-8s %-7s %14s %14s %14s" corner state leakage_W macros_W cells_W]
foreach corner {typical slow} {
  foreach state {before after} figures [list $leakage_before $leakage_after] {
    lassign [dict get $figures $corner] total macros
    puts $channel [format "%-8s %-7s %14.6e %14.6e %14.6e" $corner $state $total $macros [expr {$total - $macros}]]
  }
}
puts $channel ""
puts $channel "run time [expr {[clock seconds] - $start_time}] s"
close $channel
puts [exec cat $out/reports/${stage}_recovery.rpt]

report_stage $stage
set stage_name $stage
source flow/paths.tcl
