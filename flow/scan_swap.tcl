# swap every plain flop for its scan twin, shift enable on scan_en and scan
# input tied low until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set shift_enable [$block findNet scan_en]
if {$shift_enable eq "NULL"} {
  error "no scan_en net"
}

set asynchronous {}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend asynchronous [$inst getName]
  }
}
if {[llength $asynchronous]} {
  error "flops with an asynchronous set or reset have no scan twin: [lrange $asynchronous 0 9]"
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $shift_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flops"
