set db [ord::get_db]

# reset synchronizers leave scan
#
# Both stages of each reset synchronizer go back to plain flops, so that a
# shift never asserts the reset that the rest of its domain runs on. A first
# stage takes a reset port straight on D, and its second stage takes the
# first stage's output, directly or through one inverter. ring_rst_n has a
# second synchronizer on clk, for the count clear of the table control.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc unswap {inst} {
  set block [ord::get_db_block]
  regexp {^SDF([HL])x([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFF${edge}QNx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
}

set synchronizer_flops {}
foreach port {rst_n ring_rst_n} {
  set port_net [[$block findBTerm $port] getNet]
  foreach load [driven_loads $port_net] {
    set first [$load getInst]
    if {![string match SDF* [[$first getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    lappend synchronizer_flops $first
    set output [[$first findITerm QN] getNet]
    set candidates [driven_loads $output]
    foreach load [driven_loads $output] {
      set inverter [$load getInst]
      if {[string match INV* [[$inverter getMaster] getName]]} {
        lappend candidates {*}[driven_loads [[$inverter findITerm Y] getNet]]
      }
    }
    foreach candidate $candidates {
      if {[[$candidate getMTerm] getName] eq "D" && [string match SDF* [[[$candidate getInst] getMaster] getName]]} {
        lappend synchronizer_flops [$candidate getInst]
      }
    }
  }
}
if {[llength $synchronizer_flops] != 6} {
  error "found [llength $synchronizer_flops] reset synchronizer flops, not 6"
}
foreach inst $synchronizer_flops {
  unswap $inst
}
puts "reset synchronizers: [llength $synchronizer_flops] flops kept out of scan"

set tile_master [$db findMaster mlse_tile]
set bank_master [$db findMaster fakeregfile_64x64]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

proc snap_down {length grid} {
  return [expr {floor($length / $grid + 1e-9) * $grid}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# die from the tile grid
#
# Columns step on 0.432 um, which holds the tiles' M3 and M5 pins on the top's
# tracks and the tiles on the site grid. Rows step on whole rows.
set margin_x [snap $::env(TOP_MARGIN) 0.432]
set margin_y [snap $::env(TOP_MARGIN) 0.27]
set channel [snap_down $::env(TOP_CHANNEL) 0.432]
set strip [snap $::env(TOP_STRIP) 0.27]
set die_width [expr {2 * $margin_x + 8 * $tile_width + 7 * $channel}]
set die_height [expr {2 * $margin_y + 2 * $tile_height + $strip}]
set strip_bottom [expr {$margin_y + $tile_height}]
set strip_top [expr {$strip_bottom + $strip}]
puts [format "top die %.3f x %.3f um, channel %.3f um, strip %.3f um (%.3f to %.3f)" \
  $die_width $die_height $channel $strip $strip_bottom $strip_top]

set margin $::env(CORE_MARGIN)
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles
#
# A tile's number comes from the scan input bus that it is wired to, so that
# a renamed instance still lands in its own column.
proc tile_number {inst} {
  set net [[$inst findITerm "scan_in\[0\]"] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        return [expr {$bit / 12}]
      }
    }
  }
  error "tile [$inst getName] has no scan_in port on its first chain"
}

proc column_x {column} {
  return [expr {$::margin_x + $column * ($::tile_width + $::channel)}]
}

set tiles [instances_of mlse_tile]
if {[llength $tiles] != 16} {
  error "found [llength $tiles] tiles, not 16"
}
foreach inst $tiles {
  set tile [tile_number $inst]
  if {$tile < 8} {
    set location [list [column_x $tile] $margin_y]
    set orientation MX
  } else {
    set location [list [column_x [expr {$tile - 8}]] $strip_top]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# banks, one a column at the column's east end, pins facing west
set banks [instances_of fakeregfile_64x64]
if {[llength $banks] != 8} {
  error "found [llength $banks] banks, not 8"
}
set bank_y [snap_down [expr {($strip_bottom + $strip_top - $bank_height) / 2}] 0.27]
foreach inst $banks {
  if {![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> column]} {
    error "bank [$inst getName] names no column"
  }
  set x [snap_down [expr {[column_x $column] + $tile_width - $bank_width}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0
}

# pin edges of the banks
#
# A bank's 210 pins stand on its west edge over its 28 um height. With cells
# placed up to the 2 um halo, the centre bank's pins could not escape through
# the crossbar cells packed in front of them: 475 of the 509 markers left after
# the eleventh detailed-routing pass lay within 3 um of bank 3's west edge, and
# global routing overflowed there. Each bank keeps a strip free of cells in
# front of its pin edge, a little taller than the bank, for the pins' wires to
# fan out into the routing layers. The strip is soft: global placement keeps
# cells out of it, while legalization and repair may still put a cell there
# (a hard blockage there also held the row ends' tap cells, which the
# placement check then failed).
set keepout [snap $::env(TOP_BANK_KEEPOUT) 0.432]
foreach inst $banks {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - round($keepout * $dbu)}] [expr {[$box yMin] - round($::env(TOP_BANK_KEEPOUT_Y) * $dbu)}] \
    [$box xMin] [expr {[$box yMax] + round($::env(TOP_BANK_KEEPOUT_Y) * $dbu)}]]
  $blockage setSoft
}
puts [format "bank pin edges: %.3f um kept free of cells, %.1f um beyond the bank's ends" $keepout $::env(TOP_BANK_KEEPOUT_Y)]

# bank spans
#
# Over a bank's 28 um the strip's horizontal wiring has M6 only, so every
# net along the strip squeezes into the 16 um above and below the bank. With
# TOP_BANK_SPAN_FREE, global placement also keeps cells out of the strip's
# full height across the bank, its keep-out and its halo, so that only
# through wiring uses those tracks (soft, as the keep-out is).
if {$::env(TOP_BANK_SPAN_FREE)} {
  foreach inst $banks {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [expr {[$box xMin] - round($keepout * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
      [expr {[$box xMax] + round($::env(MACRO_HALO) * $dbu)}] [expr {round($strip_top * $dbu)}]]
    $blockage setSoft
  }
  puts "bank spans: the strip's full height kept free of cells across each bank"
}

# channels beside the tiles
#
# Cells placed in the channels outside the strip could reach the strip only
# over the tiles, on M6, and the trial route overflowed there, so the
# channels take no cells; the strip and the margins hold them all.
set block [ord::get_db_block]
for {set channel 0} {$channel < 7} {incr channel} {
  set left [expr {round(([column_x $channel] + $tile_width) * $dbu)}]
  set right [expr {round([column_x [expr {$channel + 1}]] * $dbu)}]
  odb::dbBlockage_create $block $left [expr {round($margin_y * $dbu)}] $right [expr {round($strip_bottom * $dbu)}]
  odb::dbBlockage_create $block $left [expr {round($strip_top * $dbu)}] $right [expr {round(($die_height - $margin_y) * $dbu)}]
}

source flow/pins_mlse_top.tcl
