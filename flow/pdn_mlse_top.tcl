source flow/common.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# compute reset release
#
# The second stage of the rst_n synchronizer masks out_valid at the east edge
# and drives every tile, so it is fixed at the middle of the strip. Left by
# rst_n at the southwest corner, its path to out_valid missed by 58 ps. It is
# fixed here and not in the floorplan, because with a fixed cell in a row
# tapcell left that row uncut across the banks.
set release "NULL"
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  set first [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[$first getMaster] getName]]} {
    set output [[$first findITerm QN] getNet]
    set nets [list $output]
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach candidate [$net getITerms] {
        if {[[$candidate getMTerm] getName] eq "D" && [string match DFF* [[[$candidate getInst] getMaster] getName]]} {
          set release [$candidate getInst]
        }
      }
    }
  }
}
if {$release eq "NULL"} {
  error "no reset release register behind rst_n"
}
set strip_bottom 0
set strip_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    if {[$inst getOrient] eq "MX"} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    } else {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
}
set middle_x [expr {([[$block getDieArea] xMax]) / 2}]
set middle_y [expr {($strip_bottom + $strip_top) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && [$box yMax] > $middle_y && [$box xMin] <= $middle_x && [$box xMax] > $middle_x + 2 * $dbu} {
    set site [[$row getSite] getWidth]
    $release setOrient [$row getOrient]
    $release setLocation [expr {[$box xMin] + ($middle_x - [$box xMin]) / $site * $site}] [$box yMin]
    $release setPlacementStatus FIRM
    break
  }
}
if {![$release isPlaced]} {
  error "no row at the middle of the strip for [$release getName]"
}
puts "reset release [$release getName] fixed at [$release getLocation]"


add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strip cells get rails and M5 straps as dense as a tile's; M6 and M7 join
# them, the tiles and the banks to the M8 and M9 mesh, which carries the pins
set mesh_pitch $::env(TOP_MESH_PITCH)

# a tile draws its current from its M5 pins at its mid-height, between two M6
# straps of the 10.8 um set, so each tile row gets an M6 pair centred there
set tile_height [[[ord::get_db] findMaster mlse_tile] getHeight]
set row_bottom [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
}
set south_middle [expr {$strip_bottom - $tile_height / 2}]
set north_middle [expr {$strip_top + $tile_height / 2}]
set tile_offset [expr {double($south_middle - $row_bottom) / $dbu - 0.336}]
set tile_pitch [expr {double($north_middle - $south_middle) / $dbu}]

define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TILE_STRAP_PITCH) -offset 0.3
# M6 pairs every half of TOP_STRAP_PITCH, as two sets, for the strip cells'
# current (run H's drop peaked at column 0's clock buffers); both sets step
# clear of the tiles' mid-height pairs
set strap_pitch $::env(TOP_STRAP_PITCH)
set half_pitch [expr {$strap_pitch / 2}]
set strap_offset 1.5
proc pair_clash {offset pitch target} {
  set phase [expr {fmod($target - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase < 1.0 || $phase > $pitch - 1.0}]
}
while {[pair_clash $strap_offset $half_pitch $tile_offset] || [pair_clash $strap_offset $half_pitch [expr {$tile_offset + $tile_pitch}]]} {
  set strap_offset [expr {$strap_offset + 0.27}]
}
puts [format "M6 straps every %.2f um from %.2f um, tile pairs at %.2f and %.2f um" $half_pitch $strap_offset $tile_offset [expr {$tile_offset + $tile_pitch}]]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_offset + $half_pitch}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -offset $tile_offset -pitch $tile_pitch -number_of_straps 2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at pdngen's default pitch break the kit's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles expose their grid as M5 pins
define_pdn_grid -macro -cells mlse_tile -name tile -halo {1 1 1 1}
add_pdn_connect -grid tile -layers {M5 M6}

# banks have M4 rails only, so they get M5 straps of their own
define_pdn_grid -macro -cells fakeregfile_64x64 -name bank -halo {1 1 1 1}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
# and M7 straps over the whole bank, so that its current and that of the
# strip cells beside it do not wait for the 10.8 um mesh; M6 over the bank
# stays at the strip's pitch, because the strip's horizontal wiring can pass
# a bank only there (M6 straps at 2.7 um overflowed the trial's global route
# over bank 2, 1,333 edges on M6)
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# every macro supply pin on its net and every net connected
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins on no net: $unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/3_pdn_$net.rpt
}
# data-path registers to their columns
source flow/bind_mlse_top.tcl
# the broadcasts along the strip, one repeater a column
source flow/chain_mlse_top.tcl

write_db $out/3_pdn.odb
