source flow/common.tcl

read_libraries
read_physical
read_verilog $out/1_synth.v
link_design $design
source flow/scan_swap.tcl
read_constraints func
set_parasitics
set_cell_choices

# synthesis buffers go; repair puts back what placement needs
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "standard cell area after scan swap: %.1f um2" $cell_area]

# snap a length up to a multiple of a grid
proc snap {length grid} {
  return [expr {ceil($length / $grid - 1e-9) * $grid}]
}

source flow/floorplan_$design.tcl

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $out/2_floorplan.odb
