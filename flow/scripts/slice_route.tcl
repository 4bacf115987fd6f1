# Slice detailed route
source flow/scripts/slice_setup.tcl

read_kit
read_db $stage_dir/8_grt.odb
set_flow_options

set drc_file $report_dir/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $stage_dir/logs/route_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -drc_report_iter_step 5 -verbose 1

# The router leaves its last markers in the report, one "violation type"
# line each. A missing report counts as a failure.
if {![file exists $drc_file]} {
    error "the router wrote no DRC report"
}
set channel [open $drc_file]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers DRC markers"
if {$markers} {
    error "detailed route left $markers DRC markers, see $drc_file"
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_stage 9_route
