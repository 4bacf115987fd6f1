# Slice ECO on the routed database: repair on extracted parasitics, then an
# incremental route of the nets that the repair touched.
#
# Run s6 lost 144 ps of setup between global route and extraction, on weak
# drivers whose routed nets had grown. This stage repairs slew, capacitance,
# setup and hold with the parasitics extracted from the routed wires at both
# corners, legalises only the new and resized cells, and routes again only
# the nets whose pins changed or moved.
source flow/scripts/slice_setup.tcl
source flow/scripts/slice_corners.tcl

read_corners
read_db $stage_dir/9_route.odb
set_flow_options
set block [ord::get_db_block]
# A route from before the keep-outs existed gets them here.
sram_corner_keepouts

# Extracted parasitics at both corners
# A net that the repair makes or changes has no extracted parasitics. With
# the extraction alone, the repair judged such nets by wire-load models
# (EST-0027), which count no wire: in run s10 it put a BUFx3 in front of
# 37.8 fF of wire and left _38762_/A at 428 ps, and 162 pins stayed over the
# slew limit. Estimates made ahead of reading the extraction set the source
# for the nets that the repair touches, while every other net keeps its
# extracted parasitics.
#
# Placement estimates (r3) take the straight line between pins. The nets that
# cross between the channels pass round the middle SRAMs through the strip,
# and in release run r3 such nets routed with 1.5 to 2.4 times the estimated
# capacitance: 93 pins stayed over the slew limit. A global route of every
# net ahead of the repair gives the repair routes that go round the SRAMs,
# and the resizer routes each net that it changes again in that global
# route, so the new nets are judged with their detours too.
proc read_extracted {name {estimate_new 0}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::stage_dir/$name.spef
    if {$estimate_new} {
        set_routing_capacity
        pin_access
        set congestion_file $::report_dir/eco_repair_congestion.rpt
        file delete $congestion_file
        global_route -allow_congestion -congestion_iterations 20 \
            -congestion_report_file $congestion_file
        if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
            error "global route ahead of the repair overflows, see $congestion_file"
        }
        estimate_parasitics -global_routing
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::stage_dir/$name.spef
    }
}
read_extracted eco_before 1
read_built_constraints
report_corners eco_before
puts [format "eco_before: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]

# A route that meets timing and the electrical limits needs no ECO: the
# stage then copies the routed database, since this session's extraction
# has dropped the router's patches. detailed_route cannot
# keep the existing wires (on the top of run t4 it assigned tracks to all
# 388,000 wires again), so an ECO costs a whole route.
proc worst {scene kind} {
    return [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}
set clean [expr {[worst ss max] >= 0 && [worst ss min] >= 0 && [worst ff max] >= 0 && [worst ff min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0}]
if {$clean} {
    puts "eco: timing and electrical limits met on the routed database, no change"
    file copy -force $stage_dir/eco_before.spef $stage_dir/9_eco.spef
    file copy -force $stage_dir/9_route.odb $stage_dir/9_eco.odb
    exit
}

# What each instance and net looks like before the repair
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_terms $net]
}

# Only new and resized cells may move during legalisation.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Global-route estimates of the new nets leave out the detours that the
# detailed router adds in the strip, so the repair aims 20% under the slew
# and capacitance limits on the nets that it changes.
repair_design -slew_margin 20 -cap_margin 20
puts [format "eco: after repair_design ss WNS %.1f ps, %d slew violations by the repair's parasitics" \
    [expr {[worst ss max] * 1e12}] [sta::max_slew_violation_count]]
repair_timing -setup -setup_margin 5 -max_iterations 100 -verbose
repair_hold 5
# Resized cells were locked with the rest, and a wider one would stay on
# its neighbour: they move too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_insts $name]
            && [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, moved or were resized, counted for the log.
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [instance_state $inst]} {
        dict set changed_insts $name 1
    }
}
set rerouted 0
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_terms $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    incr rerouted $touched
    if {$touched} {
        dict set touched_nets $name 1
    }
}
# Every signal wire goes, and the detailed router lays them all again, but
# each untouched net keeps the guides of the global route stage, which the
# route stage followed. In run r1 the stage made new guides for every net by
# a global route of its own: setup at SS went from +17.4 ps on the routed
# database to -103.6 ps after the new route, for 41 changed cells. With the
# guides kept (run s10, on the same routed database) it stayed at +16.1 ps,
# and the router left four markers beside SRAM u_half_high.g_word[0], one
# of them a short between the SRAM's clock net and a repeater's net, which
# are open (signoff/pending). Kept wires are no option: detailed_route reads the wires that stay as its own
# first try and lays new ones over them (on the top of t4 this gave 1.45
# million markers after the first iteration). A global route of every net
# still runs, with the capacity and options of the global route stage, to
# give the touched and new nets guides that fit the rest, and an overflow
# stops the stage there.
set kept_guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
        dict set kept_guides [$net getName] $guides
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %d instances changed or added, %d nets touched" \
    [dict size $changed_insts] $rerouted]
set_routing_capacity
set congestion_file $report_dir/eco_congestion.rpt
file delete $congestion_file
pin_access
global_route -verbose -allow_congestion -congestion_iterations 20 \
    -congestion_report_file $congestion_file
if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
    error "global route overflows, see $congestion_file"
}
set restored 0
dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $to_term
        $created setIsJumper $jumper
    }
    incr restored
}
puts "eco: $restored untouched nets keep the guides of the global route stage"

check_placement -verbose
global_connect

# Detailed route; markers are reported and left to sign-off's
# routing check, as in the route stage.
set drc_file $report_dir/eco_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
if {![file exists $drc_file]} {
    error "the router wrote no DRC report"
}
# Marker boxes from the router's report; a count that does not match the
# boxes read stops the stage.
proc read_markers {drc_file} {
    set channel [open $drc_file]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    set markers [regexp -all -line {^\s*violation type} $text]
    if {[llength $boxes] != $markers} {
        error "$drc_file: $markers markers but [llength $boxes] boxes read"
    }
    return $boxes
}
set marker_boxes [read_markers $drc_file]
set markers [llength $marker_boxes]
puts "eco: $markers DRC markers"

# Markers that the router leaves stay for sign-off's routing check. A round
# that routed the 95 nets within 1 um of the three markers of release run
# r3 again on their guides, with every other wire kept, ended at 8 markers,
# and was taken out (runs/r3.rst).
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set antennas [check_antennas]
puts "eco: $antennas antenna violations"

# Written ahead of extraction, which drops the router's patches. In run s9
# the database written after it lost them, and sign-off found 14,779 M2
# minimum-area and 8,661 V1 enclosure errors that the router had mended.
write_stage 9_eco
read_extracted eco_after
file copy -force $stage_dir/eco_after.spef $stage_dir/9_eco.spef
report_corners eco_after
puts [format "eco_after: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
