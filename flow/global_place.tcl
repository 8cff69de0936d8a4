source flow/common.tcl
load_stage $out/3_pdn.odb

if {$design eq "mlse_tile"} {
  set density $::env(TILE_PLACE_DENSITY)
  set scan_chains [dict create clk {}]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    dict lappend scan_chains clk $chain
  }
} else {
  set density $::env(TOP_PLACE_DENSITY)
  set scan_chains [dict create clk {192 193 194 195 196 197 198 199 200 201 202 203 204} ring_clk {205}]
}

# cells first with the pins left free, then scan chains and pins by location
global_placement -skip_io -density $density
source flow/scan_stitch.tcl
source flow/pins_$design.tcl

global_placement -timing_driven -routability_driven -density $density

# cells that a level held FIRM for global placement are released for repair
# and legalization, which resize them; plain flops, the reset synchronizers,
# stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
report_stage 4_1_global

# buffers from timing-driven placement join the supplies
global_connect
write_db $out/4_1_global.odb
