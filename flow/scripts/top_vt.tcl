# Top threshold-voltage swaps on the routed database, after the ECO
#
# In release run r6 the ECO's second round met hold and left one pin over
# the slew limit, input679/Y (a BUFx2 in LVT) at 353.8 ps against 320 ps
# at SS, and no later stage repaired slew; sign-off failed on it. A third
# ECO round would route every signal again. This stage mends what the ECO
# leaves by swaps alone, as the slice's vt stage does: the L, R and SL
# flavours of an ASAP7 cell share their outline and pins, so every wire and
# the ECO's extraction stay valid.
#
# Phase slew: cells on paths that miss setup at SS go to SLVT (from run
# r10 on), then the driver of each pin over its slew limit goes to SLVT. At
# the slow corner a BUFx2's output transition at 46 to 92 fF is 0.865 times
# as long in SLVT as in LVT (the kit's Liberty tables), so the r6 pin comes
# to about 306 ps. A faster driver can take hold slack from the paths
# through it, so
# Phase hold: on each path that misses hold at FF, the combinational cell
# with the most setup slack goes one step slower, if 40 ps of setup stay.
# The two phases run in sessions of their own, as in the slice: in run s9
# hold swaps after setup swaps in one session stopped OpenSTA on an
# assertion in its timing graph.
#
# Both sessions read the ECO's extraction (9_eco.spef). Extracting here
# would drop the router's patches from the database that the stage writes.
source flow/scripts/top_corners.tcl
source flow/scripts/vt_swap.tcl

set phase $::env(VT_PHASE)
load_stage [dict get {slew 9_eco hold 9_vt_slew} $phase]

foreach corner {ss ff} {
    read_spef -corner $corner $build/9_eco.spef
}
read_built_constraints
foreach corner {ss ff} {
    read_spef -corner $corner $build/9_eco.spef
}

if {$phase eq "slew"} {
    report_corners vt_before
    puts [format "vt_before: %d slew, %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    # Setup swaps on the extraction, as in the slice. In run r10 the ECO's
    # second and third rounds left -8.6 ps at SS on a path from a row
    # station (u_row0.east_response_valid) while their repair_timing found
    # no setup violation on the same extraction, so rounds cannot take it.
    puts "vt: [vt_swap_setup 10] cells to SLVT for setup"
    puts "vt: [vt_swap_slew] drivers to SLVT for slew"
    write_stage 9_vt_slew
} else {
    puts "vt: [vt_swap_hold 10 40] cells slower for hold"
    check_placement -verbose
    report_corners vt_after
    puts [format "vt_after: %d slew, %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    write_stage 9_vt
}
