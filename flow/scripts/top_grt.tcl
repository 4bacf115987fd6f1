# Top global route on M2 to M7 and repair on its parasitics
source flow/scripts/top_corners.tcl

load_stage 7_cts
read_built_constraints

# Layer adjustments
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.15

foreach step {{} _repair_design _repair_timing} {
    file delete $report_dir/grt_congestion$step.rpt
}
pin_access
global_route -verbose -allow_congestion -congestion_iterations 20 -resistance_aware \
    -congestion_report_file $report_dir/grt_congestion.rpt
check_overflow $report_dir/grt_congestion.rpt

estimate_parasitics -global_routing
report_clock_tree grt_routed
report_corners grt_routed

# Repair on the routed parasitics, then route the changed nets again
# The SDC holds scan_en and test_mode at 0, and repair_design leaves such
# nets alone, so they are freed for it as at placement.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
# The detailed route lengthens nets over their global route, and in release
# run r7 repair to the limit here left 230 pins over it once routed and
# extracted, which the ECO then had to repair and route again. The repair
# here therefore aims 20% under the slew and capacitance limits, as the
# ECO's own repair does. In run t16 (13e2253) 22 pins were still over the
# slew limit once routed and extracted, up to 393.5 ps against 320: the
# worst were AO21x1 wires of about 85 um in the spine's column, which the
# global route's estimate had put under 256 ps. The ECO's repair of them
# crowded that column, and its route stuck at 354 to 386 markers there
# (runs t16, X1 to X3). Slew therefore aims 40% under the limit here, where
# the detailed route still lays every net.
repair_design -slew_margin 40 -cap_margin 20
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
legalize
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/grt_congestion_repair_design.rpt
check_overflow $report_dir/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -max_passes 2 -max_iterations 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/grt_congestion_repair_timing.rpt
check_overflow $report_dir/grt_congestion_repair_timing.rpt

check_placement -verbose
global_connect
check_layout
estimate_parasitics -global_routing
check_constraints grt
report_clock_tree grt
report_corners grt
write_stage 8_grt
