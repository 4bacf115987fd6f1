# Slice threshold-voltage swaps on the routed database, after the ECO. Setup
# and hold run in sessions of their own: in run s9 the hold swaps after the
# setup swaps stopped OpenSTA on an assertion in its timing graph.
source flow/scripts/slice_setup.tcl
source flow/scripts/slice_corners.tcl
source flow/scripts/vt_swap.tcl

set phase $::env(VT_PHASE)
read_corners
read_db $stage_dir/[dict get {setup 9_eco hold 9_vt_setup} $phase].odb
set_flow_options

# The swaps keep every wire, so both sessions read the extraction that the
# ECO stage wrote. Extracting here would drop the router's patches from the
# database that this stage writes.
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/9_eco.spef
}
read_built_constraints
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/9_eco.spef
}

if {$phase eq "setup"} {
    report_corners vt_before
    puts "vt: [vt_swap_setup 10] cells to SLVT for setup"
    vt_swap_slew
    puts "vt: [sta::max_slew_violation_count] slew violations after the swaps"
    # Sign-off holds the clock slew at the registers to 60 ps at TT, which
    # this session does not load. At the worst pin of release run r4 the
    # slew at TT was 0.81 times that at SS (60.9 and 75.0 ps); 65 ps at SS
    # is about 53 ps at TT.
    vt_swap_clock_slew 65
    report_corners vt_setup
    write_stage 9_vt_setup
} else {
    puts "vt: [vt_swap_hold 10 40] cells slower for hold"
    check_placement -verbose
    puts "vt: [sta::max_slew_violation_count] slew violations after the hold swaps"
    report_corners vt_after
    write_stage 9_vt
}
