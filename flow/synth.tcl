yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt $::env(SYNTH_VT)
set tag [string map {VT ""} $vt]
file mkdir $out/reports

# slow corner libraries of one threshold
set libs [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
set flop_lib [lindex $libs end]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# kit cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackboxes {}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty -overwrite -lib $lib
}
foreach name [split [string trim $::env(BLACKBOXES)]] {
  lappend blackboxes --blackboxed-module $name
}

read_slang --top $design --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis with fast carry chains and no early mapping
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops, then gates at the slow corner
dfflibmap -liberty $flop_lib {*}$dont_use
opt
set unmapped [tee -q -s result.string select -list t:\$_*DFF*]
if {$unmapped ne ""} {
  error "flops without a kit cell (no asynchronous set or reset may stay): $unmapped"
}
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constr "set_load 3.9"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $out/abc.constr -D $::env(ABC_DELAY_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

tee -o $out/reports/1_synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# counts at first synthesis
set cells [llength [split [string trim [tee -q -s result.string select -list $design/c:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list $design/t:DFF*]] "\n"]]
set report [open $out/reports/1_synth_counts.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
close $report
