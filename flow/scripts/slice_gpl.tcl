# Slice global placement and scan reorder
source flow/scripts/slice_setup.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/report_stage.tcl

read_kit
read_db $stage_dir/4_scan.odb
set_flow_options
read_constraints $::env(SLICE_SDC)
free_test_controls

# One site of padding on each side of every cell leaves room for the
# buffers and sizing of the later repairs.
global_placement -timing_driven -routability_driven -density 0.62 \
    -pad_left 1 -pad_right 1

# Chains follow the placement now
scan_stitch -chains [scan_chain_indices] -max_length $::env(SCAN_MAX_LENGTH) \
    -report $report_dir/scan_chains.txt

check_macros
estimate_parasitics -placement
check_constraints gpl
report_stage gpl
write_stage 5_gpl
