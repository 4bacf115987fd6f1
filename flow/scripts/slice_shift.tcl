# Slice shift-mode constraints on the placed slice
source flow/scripts/slice_setup.tcl

read_kit
read_db $stage_dir/5_gpl.odb
set_flow_options
read_constraints $::env(SLICE_SHIFT_SDC)
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# registers behind the clock gates are unclocked here and their endpoints
# are listed, not failed. Sign-off times them.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks > $report_dir/shift_check_setup.txt
report_checks -path_delay min_max -group_path_count 5 -format end > $report_dir/shift_timing.txt
