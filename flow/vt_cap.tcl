# the ECO's threshold swaps held to the requirements' SLVT share: the ECO
# (flow/eco.tcl) takes every cell of a failing path one flavour faster, and
# where paths still fail after that the SLVT share can pass its limit. Here
# the SLVT cells with the most setup slack go back to LVT, least critical
# first, until the share is at the limit, counted over the functional cells
# as scripts/check_vt counts them. The flavours share footprint and pins, so
# no wire changes; the routed database's extraction from the ECO times the
# result. The swaps are written back to the ECO's list, which
# flow/eco_swaps.tcl then applies to the routed database.
source flow/common.tcl
set clock_tree_built 1

set limit $::env(VT_SLVT_MAX)
set base $out/6_3_eco_base.odb
set list $out/6_3_eco_swaps.txt
set spef $out/objects/6_3_before.spef
foreach file [list $base $list $spef] {
  if {![file readable $file]} {
    error "vt cap: cannot read $file"
  }
}
if {[file exists $out/objects/6_3_routed.spef]} {
  error "vt cap: the ECO added cells and routed again; this stage times the routed database's extraction only"
}

load_stage $base
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# the routed database's masters, then the ECO's swaps on top of them
set base_masters {}
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
set channel [open $list]
set listed 0
while {[gets $channel line] >= 0} {
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master [string range $line [expr {$split + 1}] end]
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "vt cap: no instance $name"
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  incr listed
}
close $channel

# functional cells by flavour, as scripts/check_vt counts them
proc census {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "vt cap: cell of no known threshold voltage: $name"
    }
    dict incr counts $flavour
  }
  return $counts
}
proc timing {} {
  return [format "setup %.1f ps at SS (TNS %.1f ns), hold %.1f ps at FF" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set counts [census]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set allowed [expr {int(floor($total * $limit / 100.0))}]
set over [expr {[dict get $counts SL] - $allowed}]
puts [format "vt cap: %d ECO swaps read; SLVT %d of %d functional cells (%.2f%%), at most %d at %s%%" \
  $listed [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}] $allowed $limit]
puts "vt cap: before, [timing]"

set moved 0
if {$over > 0} {
  # each SLVT cell's worst setup slack at its output, most slack first; the
  # clock's cells keep their masters
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set target [string range $name 0 end-2]L
    if {![llength [get_lib_cells -quiet */$target]]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      continue
    }
    lappend candidates [list $worst [$inst getName] $target]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  if {[llength $candidates] < $over} {
    error "vt cap: $over SLVT cells over the limit and only [llength $candidates] with an LVT flavour and a timed output"
  }
  foreach candidate [lrange $candidates 0 [expr {$over - 1}]] {
    lassign $candidate slack name target
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    incr moved
  }
  puts [format "vt cap: %d SLVT cells to LVT, their setup slack %.1f to %.1f ps before" $moved \
    [lindex $candidates 0 0] [lindex $candidates [expr {$over - 1}] 0]]
}
set counts [census]
puts [format "vt cap: SLVT %d of %d functional cells (%.2f%%), LVT %d, RVT %d" [dict get $counts SL] $total \
  [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] [dict get $counts R]]
if {[dict get $counts SL] > $allowed} {
  error "vt cap: SLVT still over the limit"
}
puts "vt cap: after, [timing]"

# every master that differs from the routed database's, for flow/eco_swaps.tcl
set channel [open $list.new w]
set written 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_masters $name] && [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    puts $channel "$name [[$inst getMaster] getName]"
    incr written
  }
}
close $channel
file rename -force $list.new $list
puts "vt cap: $written swaps written"
