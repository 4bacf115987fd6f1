# Slice global route on M2 to M5 and repair on its parasitics
source flow/scripts/slice_setup.tcl
source flow/scripts/slice_corners.tcl

read_corners
read_db $stage_dir/7_cts.odb
set_flow_options
read_built_constraints

# Layer adjustments
# At placement M2 and M3 carried 35% and 32% of their tracks and M4 and M5
# under 18%. M2 also gives the router its pin access to the M1 cell pins,
# so it keeps the most in reserve. With 0.45 on M2 and 0.3 on M3 the
# router was still removing overflow after 18 extra iterations.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Without -allow_congestion the router stops on any overflow. It writes
# its report only when it finds some.
proc check_overflow {file} {
    if {[file exists $file] && [file size $file] > 0} {
        error "global route overflows, see $file"
    }
}
foreach step {{} _repair_design _repair_timing} {
    file delete $report_dir/grt_congestion$step.rpt
}
pin_access
global_route -verbose -congestion_report_file $report_dir/grt_congestion.rpt
check_overflow $report_dir/grt_congestion.rpt

estimate_parasitics -global_routing
report_corners grt_routed

# Repair on the routed parasitics, then route the changed nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_design.rpt
check_overflow $report_dir/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_timing.rpt
check_overflow $report_dir/grt_congestion_repair_timing.rpt

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
check_constraints grt
report_clock_tree grt
report_corners grt
write_stage 8_grt
