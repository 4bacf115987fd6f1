# Slice repair and detailed placement
source flow/scripts/slice_setup.tcl
source flow/scripts/report_stage.tcl

read_kit
read_db $stage_dir/5_gpl.odb
set_flow_options
read_constraints $::env(SLICE_SDC)
free_test_controls
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair and legalization
repair_design
detailed_placement
repair_timing -setup -setup_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
check_macros
estimate_parasitics -placement
check_constraints dpl
report_stage dpl
write_stage 6_dpl
write_def $stage_dir/6_dpl.def
save_image -width 1600 -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $report_dir/dpl_layout.png

# Congestion from a global route that is not kept. The clock net is left
# out, because it has no tree yet. The router writes its report only when
# it finds overflow.
file delete $report_dir/dpl_congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 10 \
    -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/dpl_congestion.rpt
