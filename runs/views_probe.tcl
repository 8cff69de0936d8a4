# Probe of the top's Liberty views with the clocks propagated (integration
# manual, Limits of the hand-off): flow/views.tcl's Liberty branch, with the
# SPEF read and clock_tree_built set before the SDC. Not part of the flow.
# Run on top Z8's final database at SS with the environment of the recipe of
# build/mlse_top/views/mlse_top_slow.lib (VIEW=slow, OUT a scratch folder
# beside a link to build/mlse_tile), and compared with that recipe's output.
source flow/common.tcl
file mkdir $out/views
set view $::env(VIEW)
foreach lib [concat [kit_libs $view] [macro_libs $view]] { read_liberty $lib }
read_db $::env(SOURCE)
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
set mlse_views 1
read_constraints func
unset_case_analysis [get_ports scan_en]
unset_timing_derate
write_timing_model -library_name ${design}_$view -cell_name $design $out/views/${design}_$view.lib
