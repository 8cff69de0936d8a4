# placed trunk, balanced tree along the strip and a tap at each column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# geometry from the placed tiles
set tiles {}
set strip_bottom 0
set strip_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_bottom [expr {max($strip_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set strip_top [expr {min($strip_top, double([$box yMin]) / $dbu)}]
  }
}
if {[llength $tiles] != 16} {
  error "clock trunk: found [llength $tiles] tiles, not 16"
}
set column_left {}
foreach inst $tiles {
  lappend column_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
}
set column_left [lsort -real -unique $column_left]
if {[llength $column_left] != 8} {
  error "clock trunk: tiles stand in [llength $column_left] columns, not 8"
}
set tile_width [expr {double([[[lindex $tiles 0] getBBox] getDX]) / $dbu}]
set pitch [expr {[lindex $column_left 1] - [lindex $column_left 0]}]
set strip_y [expr {($strip_bottom + $strip_top) / 2.0}]

# column centres, and the channel centres between neighbouring columns, which
# hold no bank
proc column_centre {column} {
  return [expr {[lindex $::column_left $column] + $::tile_width / 2.0}]
}
proc channel_centre {left_column} {
  return [expr {([lindex $::column_left $left_column] + $::tile_width + [lindex $::column_left [expr {$left_column + 1}]]) / 2.0}]
}
proc column_of {x} {
  set best 0
  for {set column 1} {$column < 8} {incr column} {
    if {abs($x - [column_centre $column]) < abs($x - [column_centre $best])} {
      set best $column
    }
  }
  return $best
}

# sinks of the port net, before any change
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set buffers 0
proc add_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [um [expr {$x - double([$master getWidth]) / $::dbu / 2.0}]] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  incr ::buffers
  return $output
}

# trunk: north in the west margin, then east along the strip's lower half
set margin_x [expr {[lindex $column_left 0] / 2.0}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set step $::env(TRUNK_STEP)
set trunk_y [expr {$strip_bottom + 0.25 * ($strip_top - $strip_bottom)}]
set points {}
for {set y [expr {$pin_y + 2.0}]} {$y < $trunk_y - 0.5 * $step} {set y [expr {$y + $step}]} {
  lappend points [list $margin_x $y]
}
lappend points [list $margin_x $trunk_y]
foreach channel {1 3} {
  lappend points [list [channel_centre $channel] $trunk_y]
}
set net $clock_net
set index 0
foreach point $points {
  set net [add_buffer clk_trunk_$index $trunk_master {*}$point $net]
  incr index
}
puts "clock trunk: [llength $points] buffers from the corner pin to ([format %.1f [lindex $points end 0]], [format %.1f $trunk_y])"

# balanced tree along the strip: the centre channel feeds channels 1 and 5,
# and they feed the taps in channels 0, 2, 4 and 6, two in each channel for
# the columns on either side; every stage spans one to two column pitches
set tree_y $strip_y
set level1 {}
foreach channel {1 5} {
  dict set level1 $channel [add_buffer clk_tree_$channel $trunk_master [channel_centre $channel] $tree_y $net]
}
set taps {}
foreach {channel parent} {0 1 2 1 4 5 6 5} {
  foreach column [list $channel [expr {$channel + 1}]] {
    dict set taps $column [add_buffer clk_tap_$column $tap_master [channel_centre $channel] $tree_y [dict get $level1 $parent]]
  }
}

# a tap drives the clk pins of its column's two tiles directly, and one
# buffer at the column's centre, under which the tree builder puts every
# other sink of the column
set columns {}
dict for {column tap} $taps {
  dict set columns $column [add_buffer clk_column_$column $tap_master [column_centre $column] $tree_y $tap]
}
# the free centre logic on one branch
#
# The read scheduler, the egress sequencer and the crossbar's read registers
# are left free by the binding, and their one-cycle paths are 23 to 32 cells
# deep. Hung on the column buffer under each register, a scheduler split
# over columns 3 to 5 missed by 148 ps at its tree (trial R), from the skew
# between column branches. With TOP_CENTRE_BRANCH, each such register goes
# under the column buffer of the column at their mean position, whatever
# column it stands in.
source flow/bind_groups_mlse_top.tcl
proc centre_logic {inst} {
  set name [$inst getName]
  return [expr {[bind_group $name] eq "" && [regexp {^(read_scheduler|egress|crossbar)\.} [string map {\\ ""} $name]]}]
}
set centre_column ""
if {$::env(TOP_CENTRE_BRANCH)} {
  set xs {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [centre_logic $inst]} {
      set box [$inst getBBox]
      lappend xs [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $xs]} {
    set centre_column [column_of [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    puts "clock taps: [llength $xs] free centre registers under column $centre_column's buffer"
  }
}
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set column [column_of [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  if {$centre_column ne "" && ![[$inst getMaster] isBlock] && [centre_logic $inst]} {
    set column $centre_column
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    $iterm connect [dict get $taps $column]
  } else {
    $iterm connect [dict get $columns $column]
    dict incr counts $column
  }
}
set report {}
dict for {column count} [lsort -stride 2 -integer -index 0 $counts] {
  lappend report "$column:$count"
}
puts "clock taps: sinks below the column buffers [join $report { }]"

# wide wires on M6 and M7
#
# Routed on minimum-width M4 and M5 in run G, each 150 um trunk stage took
# about 100 ps and the trunk and tree reached 530 ps at the taps. At 0.16 um
# (a width that the layers' width table allows) M6 and M7 have 2.4 ohm/um
# against 20 on M4. The router keeps the trunk and tree nets on M6 and M7
# through the clock layer range. The tap nets take the rule too, since their
# 98 um to the tile pins were the longest clock wires left at minimum width.
create_ndr -name clock_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set wide_nets [list $clock_net]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tree|tap)_} [$inst getName]]} {
    lappend wide_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $wide_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
}
puts "clock trunk: [llength $wide_nets] nets on the wide rule"

# the tree builder works below the column buffers, behind the clock gates
# and on the ring clock, and keeps gated and free branches at equal depth
set nets {}
dict for {column net} $columns {
  lappend nets [$net getName]
}
lappend nets ring_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend nets [$gated getName]
    }
  }
}
set tree_args [list -clk_nets [join $nets " "] -balance_levels]
puts "clock trunk: $buffers buffers placed, [llength $nets] nets left to the tree builder"
