set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# strip between the tile rows, margin below the south row
set strip_bottom 0
set strip_top 1e9
set margin 1e9
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_bottom [expr {max($strip_bottom, double([$box yMax]) / $dbu)}]
    set margin [expr {min($margin, double([$box yMin]) / $dbu)}]
  } else {
    set strip_top [expr {min($strip_top, double([$box yMin]) / $dbu)}]
  }
}

# pin groups
set ingress [list in_valid in_ready]
for {set bit 0} {$bit < 96} {incr bit} {
  lappend ingress "in_data\[$bit\]"
}
set egress [list out_valid]
for {set bit 0} {$bit < 60} {incr bit} {
  lappend egress "out_data\[$bit\]"
}
set corner [list clk rst_n ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend corner "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
for {set chain 192} {$chain < 206} {incr chain} {
  lappend corner "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# The corner group keeps to the west edge within two margins of the south
# edge, so that the clock trunk and the ring start at the corner.
set corner_top [expr {2 * $margin}]
clear_io_pin_constraints
set_io_pin_constraint -pin_names $ingress -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names $egress -region right:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names $corner -region left:0-$corner_top

# tile scan pins
#
# Each goes on the die edge straight across the tile from the tile's own scan
# pin, on the next free M7 track, so that the net runs on M7 over the tile.
set taken {}
foreach inst $tiles {
  set origin_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set y [expr {[$inst getOrient] eq "MX" ? 0 : $die_height}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [expr {$origin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    foreach bterm [$net getBTerms] {
      set track [expr {round(($x - 0.016) / 0.064)}]
      while {[dict exists $taken $y,$track]} {
        incr track
      }
      dict set taken $y,$track 1
      place_pin -pin_name [$bterm getName] -layer M7 \
        -location [list [expr {0.016 + $track * 0.064}] $y] -pin_size {0.032 0.256} -force_to_die_boundary
    }
  }
}

place_pins \
  -hor_layers {M4 M6} \
  -ver_layers {M5 M7}

# The timing-driven placement that follows (flow/global_place.tcl) spreads
# the top's free logic to TOP_FREE_DENSITY. At TOP_PLACE_DENSITY (0.55) the
# read scheduler, egress sequencer and their repair buffers filled the
# stretch between banks 3 and 4 to about half its area (1,560 um2 of cells
# in the 3,000 um2 at x 300 to 350 um on top V's tree, the strip's rows
# averaging a fifth), and 81% of the listed M2 to M4 markers of top V's
# second detailed-routing pass lay at x 250 to 375 um (runs/closure.rst).
# TOP_PLACE_DENSITY keeps the seed placement that fixes the pins above.
set density $::env(TOP_FREE_DENSITY)
