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
# to about 306 ps. Last, the clock buffers of registers clocked more than
# 40 ps before the mean go slower (from run r11 on, see below). A faster
# driver can take hold slack from the paths through it, and a later clock
# from the paths into its registers, so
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

# Registers clocked well before the spine's mean
# Sign-off holds each port register within 5% of the period (55.6 ps) of
# the mean clock arrival at the top's registers. In run r11 the final
# extraction put the cluster gate synchronisers of slices 6 and 7, which
# drive the ready and valid gating, at 301.2 ps at SS against a mean of
# 366.3 ps (65.1 ps early): their leaves hang on a driver at the spine's
# edge and a long M6/M7 wire across the slice, which the clock tree stage's
# placement estimate had put 35 ps later, while one band's leaves came out
# 68 ps behind their driver and raised the mean. Each clock buffer whose
# registers all arrive more than lead ps before the mean at SS, leaf first
# and then a driver that feeds only such buffers, goes one flavour slower
# (SL to L, L to R) a round, until every register is within lead ps or no
# step is left. Wires stay, and the hold phase that follows mends any hold
# that the later clock costs.
proc clock_sinks {} {
    set sinks {}
    dict for {pin corners} [dict get [::clock_arrival::latencies lamar_sf_slice] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm CLK] eq "NULL"} {
            error "clock sink [$inst getName] has no CLK pin"
        }
        dict set sinks $inst [sta::time_sta_ui [dict get $corners ss]]
    }
    return $sinks
}
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc vt_swap_clock_lead {lead_ps} {
    set swaps 0
    for {set round 0} {$round < 4} {incr round} {
        set sinks [clock_sinks]
        set times [dict values $sinks]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        # Latest register under each clock buffer
        set latest {}
        dict for {inst time} $sinks {
            set buffer [net_driver_inst [[$inst findITerm CLK] getNet]]
            while {$buffer ne "NULL" && [$buffer findITerm A] ne "NULL"} {
                if {![dict exists $latest $buffer] || [dict get $latest $buffer] < $time} {
                    dict set latest $buffer $time
                }
                set buffer [net_driver_inst [[$buffer findITerm A] getNet]]
            }
        }
        set made 0
        set early 0
        dict for {buffer time} $latest {
            if {$time >= $mean - $lead_ps} {
                continue
            }
            incr early
            set master [[$buffer getMaster] getName]
            set flavour [lindex [vt_flavour $master] 1]
            if {$flavour ni {SL L}} {
                continue
            }
            set twin [vt_twin $master [dict get {SL L L R} $flavour]]
            if {$twin eq "NULL"} {
                continue
            }
            puts [format "vt: clock lead, %s (%s) latest register %.1f ps, mean %.1f ps at ss" \
                [$buffer getName] $master $time $mean]
            $buffer swapMaster $twin
            incr made
        }
        puts "vt: clock lead round $round, $early buffers early, $made slower"
        incr swaps $made
        if {!$made} {
            break
        }
    }
    return $swaps
}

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
    puts "vt: [vt_swap_clock_lead 40] clock buffers slower for early registers"
    write_stage 9_vt_slew
} else {
    puts "vt: [vt_swap_hold 10 40] cells slower for hold"
    check_placement -verbose
    report_corners vt_after
    puts [format "vt_after: %d slew, %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    write_stage 9_vt
}
