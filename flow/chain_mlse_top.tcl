# repeaters by column for the strip's broadcasts
#
# Sourced after the binding (bind_mlse_top.tcl), whose bound registers, logic
# cones, boxes and fix_near it uses.
#
# A bound register whose output feeds bound logic or tile pins in several
# columns (each bank's broadcast word and tag, the table registers' tile
# inputs, the packed write words) was left with one free inverter after its
# QN pin. Global placement put that inverter at the centroid of its loads,
# the middle of the strip, and placement repair then buffered each net by
# fanout from there: in trial K0 a broadcast bit crossed each vertical line of
# the strip 1.6 to 1.8 times (835 to 939 of the 512 bits' segments), so the
# broadcast alone took about 350 more horizontal tracks than it needs at every
# bank, where the bank leaves only M6 over its 28 um. Here the inverter stays
# beside its register, and the net runs west and east along the strip through
# one buffer in each column that has loads: the buffer drives that column's
# loads and the next column's buffer. Each bit then crosses each line once,
# and the repeater spacing is the column pitch, which the plan's broadcast
# (repeated M6 along the strip, one cycle) assumes. In trial A the column's
# own loads hung on the repeater (4 to 5 pins and the wire to them, 33 fF),
# and a stage took 70 to 120 ps at SS, so that bank 6 to column 0 missed by
# 76 ps at placement; a drop buffer now takes those loads. With the
# repeater at the loads' centroid, the chain crossed the middle of each
# column about 1.5 times (764 of 512 bits in column 4, trial A), so it now
# stands at the loads' edge that faces the chain's source.

set chain_master [[ord::get_db] findMaster $::env(TOP_CHAIN_BUFFER)]
set chain_drop [[ord::get_db] findMaster $::env(TOP_CHAIN_DROP)]
if {$chain_master eq "NULL" || $chain_drop eq "NULL"} {
  error "chain: no master $::env(TOP_CHAIN_BUFFER) or $::env(TOP_CHAIN_DROP)"
}

# column of a point on the strip: the column whose tile, widened by half a
# channel each side, holds it
proc column_of_x {x} {
  for {set column 0} {$column < 8} {incr column} {
    if {$x < [lindex $::columns $column] + $::tile_width + $::channel / 2} {
      return $column
    }
  }
  return 7
}

# column of a load pin, or "" for a free load
proc load_column {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [column_of_x [lindex [centre_um $inst] 0]]
  }
  foreach table {bound cone} {
    if {[dict exists [set ::$table] $inst]} {
      set group [dict get [set ::$table] $inst]
      if {[regexp {^(column|bank) ([0-7])$} $group -> - column]} {
        return $column
      }
      return ""
    }
  }
  return ""
}

proc pin_um {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [centre_um [$iterm getInst]]
  }
  return [list [um $x] [um $y]]
}

# loads of a net by column, free loads under ""
proc loads_by_column {net} {
  set columns {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    dict lappend columns [load_column $iterm] $iterm
  }
  return $columns
}

set chain_count 0
set chain_nets 0
set chain_drops 0
proc chain_cell {master net point column} {
  set name [format "strip_chain_%d" [incr ::chain_count]]
  set cell [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  fix_near $cell "column $column" {*}$point
  return $output
}

# one stage: a repeater at the column's loads, which drives the next
# column's repeater and, where the column has more than two loads and the
# chain goes on, a drop buffer for those loads, so that the loads' pins and
# their spread over the strip's height stay off the chain's path
proc chain_stage {net column loads last direction} {
  set points {}
  set xs {}
  foreach load $loads {
    set point [pin_um $load]
    lappend points $point
    lappend xs [lindex $point 0]
  }
  set point [mean_point $points]
  # the repeater stands at the loads' edge that faces the chain's source, so
  # that the chain passes each column once and its wire does not double
  # back across the column's loads
  set xs [lsort -real $xs]
  set entry [list [expr {$direction < 0 ? [lindex $xs end] : [lindex $xs 0]}] [lindex $point 1]]
  set output [chain_cell $::chain_master $net $entry $column]
  set local $output
  if {!$last && [llength $loads] > 2 && $::chain_drop ne "NULL"} {
    set local [chain_cell $::chain_drop $output $point $column]
    incr ::chain_drops
  }
  foreach load $loads {
    $load disconnect
    $load connect $local
  }
  return $output
}

# a net's loads in the other columns go west and east from its home column,
# one stage a column
proc chain_net {net home by_column} {
  foreach direction {-1 1} {
    set stages {}
    for {set column [expr {$home + $direction}]} {$column >= 0 && $column < 8} {incr column $direction} {
      if {[dict exists $by_column $column]} {
        lappend stages $column
      }
    }
    set previous $net
    foreach column $stages {
      set previous [chain_stage $previous $column [dict get $by_column $column] [expr {$column == [lindex $stages end]}] $direction]
    }
  }
  incr ::chain_nets
}

set chain_order [lsort -dictionary -index 1 [lmap inst [dict keys $bound] {list $inst [$inst getName]}]]
foreach entry $chain_order {
  set register [lindex $entry 0]
  set output [$register findITerm QN]
  if {$output eq "NULL"} {
    set output [$register findITerm Q]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    continue
  }
  # a lone free inverter or buffer after the pin becomes the chain's driver
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver ""
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {![$cell isPlaced] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      set driver $cell
      set net [[$cell findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
    }
  }
  set by_column [loads_by_column $net]
  set spanned [lsearch -all -inline -not -exact [dict keys $by_column] ""]
  if {[llength $spanned] < 2} {
    continue
  }
  lassign [centre_um $register] rx ry
  if {$driver ne ""} {
    fix_near $driver [dict get $bound $register] $rx $ry
  }
  chain_net $net [column_of_x $rx] $by_column
}

# the synchronous reset along the strip
#
# The reset release register ($release, fixed at the strip's middle by the
# grid stage) drives the synchronous reset of every top register from its QN
# pin, and the tiles' rst_n and the rest through an inverter on that pin.
# Left to placement repair, both nets were buffered by fanout from the
# middle: in top Z5 the tree to column 0's crossbar registers took 15 cells,
# ran north of the strip to y 242 um and south to y 45 um on its way, and
# missed by 415.8 ps at SS after the ECO (runs/closure.rst, top Z5). Here
# each of the two nets runs west and east through one repeater a column, like
# the broadcasts: a load joins its column's stage if its cell is bound or in
# a column's or bank's logic cone (the west end counts as column 0, the east
# end as column 7) or is a tile; every other load (the read scheduler's, the
# egress sequencer's and the other free logic's, which placement keeps at the
# middle) stays on the register's own net.
proc reset_load_column {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [column_of_x [lindex [centre_um $inst] 0]]
  }
  foreach table {bound cone} {
    if {[dict exists [set ::$table] $inst]} {
      set group [dict get [set ::$table] $inst]
      if {[regexp {^(column|bank) ([0-7])$} $group -> - column]} {
        return $column
      }
      if {$group in {west east}} {
        return [dict get {west 0 east 7} $group]
      }
      return ""
    }
  }
  return ""
}
set reset_nets 0
set release_net [[$release findITerm QN] getNet]
set reset_home [column_of_x [lindex [centre_um $release] 0]]
foreach load [$release_net getITerms] {
  set cell [$load getInst]
  if {[$load isInputSignal] && [string match INV* [[$cell getMaster] getName]] && ![$cell isPlaced]} {
    fix_near $cell centre {*}[centre_um $release]
  }
}
set nets [list $release_net]
foreach load [$release_net getITerms] {
  if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
    lappend nets [[[$load getInst] findITerm Y] getNet]
  }
}
foreach net $nets {
  set by_column {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set column [reset_load_column $iterm]
    if {$column ne "" && $column != $reset_home} {
      dict lappend by_column $column $iterm
    }
  }
  if {[dict size $by_column]} {
    puts "chain: reset net [$net getName]: [llength [concat {*}[dict values $by_column]]] loads in [dict size $by_column] other columns"
    chain_net $net $reset_home $by_column
    incr reset_nets
  }
}
if {$reset_nets == 0} {
  error "chain: no reset net along the strip"
}

global_connect
puts "chain: $chain_nets nets along the strip through [expr {$chain_count - $chain_drops}] column repeaters and $chain_drops drop buffers"
