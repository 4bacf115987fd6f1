# Slice scan flops and first chains
source flow/scripts/slice_setup.tcl
source flow/scripts/scan_swap.tcl
source flow/scripts/scan_stitch.tcl

read_kit
read_db $stage_dir/3_pdn.odb
set_flow_options

# The chains are ordered by name here and by location after placement.
scan_swap scan_en
scan_stitch -chains [scan_chain_indices] -max_length $::env(SCAN_MAX_LENGTH) \
    -report $report_dir/scan_chains_by_name.txt
global_connect

check_supplies -floorplanning
check_macros

read_constraints $::env(SLICE_SDC)
free_test_controls
check_constraints scan
write_stage 4_scan
