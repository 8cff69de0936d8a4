# groups of the top's bound data-path registers, by hierarchy name; read by
# the binding at the grid stage and by its release at the clock tree stage

# group of a register by its name, or "" for a free one
proc bind_group {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^crossbar\.columns\[([0-9])\]\.} $name -> column]} {
    return "column $column"
  }
  if {[regexp {^crossbar\.(fwd_valid|rev_valid|win_start|win_cfg)\[([0-9]+)\]} $name -> - tile]} {
    return "column [expr {$tile % 8}]"
  }
  if {[regexp {^egress\.column_data\[([0-9]+)\]} $name -> bit]} {
    return "column [expr {$bit / 60}]"
  }
  if {[regexp {^egress\.column_valid\[([0-9])\]} $name -> column]} {
    return "column $column"
  }
  if {[regexp {^crossbar\.banks\[([0-9])\]\.} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^crossbar\.macro_stream\[([0-9]+)\]} $name -> bit]} {
    return "bank [expr {$bit / 5}]"
  }
  if {[regexp {^crossbar\.(macro_busy|macro_start|macro_cfg|side_start|side_cfg)\[([0-9])\]} $name -> - bank]} {
    return "bank $bank"
  }
  if {[regexp {^banks\[([0-9])\]\.bank_memory\.write_(data|address|enable)} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^cfg_ref\[} $name]} {
    return centre
  }
  # the window counters feed the scheduler at the centre, so only the port
  # registers and the word packing go west
  if {[regexp {^ingress\.(beat_|carry_samples|pack_|phase|odd_beat|word_index)} $name]} {
    return west
  }
  if {[regexp {^(egress\.(egress_data|egress_valid|port_valid)|out_data)(\[|\$|$)} $name]} {
    return east
  }
  return ""
}

