# Top ECO on the routed database: repair on extracted parasitics, then an
# incremental route of the nets that the repair touched.
#
# In run t4 hold was +19.7 ps at global route and -38.2 ps at SS and -52.3 ps
# at FF once extracted, because the extracted clock wires were slower than
# their estimate. This stage repairs slew, capacitance, setup and hold with
# the parasitics extracted from the routed wires, legalises only the new and
# resized cells, and routes again only the nets whose pins changed or moved.
source flow/scripts/top_corners.tcl

# One round a session. The make rule runs the rounds in turn, each in an
# openroad of its own, until a round writes eco.end. In run r13 the second
# to fourth rounds, in the session of the first, repaired hold from a view
# in which the worst endpoint stood at +5.2 ps or better, while the
# extraction that the same session had read, and a fresh session's
# report and repair, gave -0.3 ps (u_response's queue flop of slice 2,
# entry 3, bit 7, SI): three rounds routed again and the miss stayed. In
# run r10 the later rounds had missed a setup violation in the same way.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set max_rounds 4
set end_file $build/eco.end
file delete $end_file
proc end_rounds {} {
    close [open $::end_file w]
}
proc after_name {round} {
    return [expr {$round == 1 ? "eco_after" : "eco_after$round"}]
}

load_stage [expr {$round == 1 ? "9_route" : "9_eco"}]
set block [ord::get_db_block]

# The rules hold one process corner, so both timing corners read the same
# SPEF, after the SDC so that its loads count. The extraction runs in a
# session of its own on the stage's written database (top_extract.tcl), so
# that this session's wires stay as the router left them.
# A net that the repair makes or changes has no extracted parasitics. With
# the extraction alone the repair judged such nets by wire-load models
# (EST-0027), which count no wire: in run t9 it inserted 84 buffers for 69
# slew violations, and 13 pins stayed over the limit, such as
# scan_out_buffer_3/Y at 379 ps. Placement estimates made ahead of reading
# the extraction set the source for the nets that the repair touches,
# while every other net keeps its extracted parasitics.
proc read_extracted {stage name} {
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    exec env EXTRACT_STAGE=$stage EXTRACT_NAME=$name openroad -no_init -no_splash -exit \
        -threads $threads flow/scripts/top_extract.tcl >& $::build/logs/extract_$name.log
    if {![file exists $::build/$name.spef]} {
        error "the extraction of $stage wrote no $name.spef"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::build/$name.spef
    }
}
proc worst {scene kind} {
    return [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}
if {$round == 1} {
    file delete $build/eco_before.spef
    read_extracted 9_route eco_before
    set current_spef $build/eco_before.spef
} else {
    set current_spef $build/[after_name [expr {$round - 1}]].spef
}
read_built_constraints
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $current_spef
}
if {$round == 1} {
    report_corners eco_before
    puts [format "eco_before: %d slew, %d capacitance, %d fanout violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
} else {
    # From run r10 on, a setup miss of at most 20 ps at SS with hold,
    # slew and capacitance met ends the rounds: the vt stage's setup
    # swaps take it without a route. In r10 the second and third rounds'
    # repair_timing found no setup violation where the extraction gave
    # -8.6 ps, so further rounds only routed again.
    if {[sta::time_sta_ui [worst ss max]] >= -20 && [worst ff max] >= 0
            && [worst ss min] >= 0 && [worst ff min] >= 0 && [sta::max_slew_violation_count] == 0
            && [sta::max_capacitance_violation_count] == 0} {
        puts "eco: round $round not needed, the last route's extraction meets the limits"
        end_rounds
        exit
    }
    puts "eco: round $round for what the last route left"
}

# A route that meets timing and the electrical limits needs no ECO: the
# stage then copies the routed database.
set clean [expr {[worst ss max] >= 0 && [worst ss min] >= 0 && [worst ff max] >= 0 && [worst ff min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0}]
if {$round == 1 && $clean} {
    puts "eco: timing and electrical limits met on the routed database, no change"
    file copy -force $build/9_route.odb $build/9_eco.odb
    file copy -force $build/eco_before.spef $build/9_eco.spef
    end_rounds
    exit
}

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
# Nets whose slew is lost in the wire
# In release run r7 and run t11 the scan-enable net of one response
# queue's 63 flops (net2574) reached 320 to 326 ps at its loads after each
# ECO route, while its driver, a BUFx24, gave 27 ps at its own pin: the
# net's 10.8 fF of wire carries 173 resistor segments of 5.2 kOhm together.
# repair_design left it in every round, and no flavour swap mends it. Each
# such net (at least 2 x group loads, a load over the threshold, the
# driver's own slew under half of that load's) has its loads split into
# groups of at most group by location, each behind a BUFx4 at the group's
# centre, on the net's own driver. Returns the number of buffers.
proc wire_slew_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [wire_slew_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [wire_slew_groups [lrange $sorted $half end] $size]]
}
proc split_wire_slew_nets {threshold_ps group} {
    set made 0
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] < 2 * $group} {
            continue
        }
        set worst 0.0
        foreach iterm $loads {
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $threshold_ps} {
            continue
        }
        set own [get_property [sta::find_pin [$driver getName]] slew_max]
        if {$own eq "" || $own eq "INF" || $own >= $worst / 2} {
            continue
        }
        set items {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $x $y $iterm]
        }
        foreach items_group [wire_slew_groups $items $group] {
            set x 0
            set y 0
            foreach item $items_group {
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set n [llength $items_group]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
                -load_pins [lmap item $items_group {sta::find_pin [[lindex $item 2] getName]}] \
                -location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]] \
                -buffer_name wire_slew -net_name wire_slew_net
            incr made
        }
        incr nets
        puts [format "eco: wire slew, %s: %d loads up to %.1f ps, driver %.1f ps, split" \
            [$net getName] [llength $loads] $worst $own]
    }
    puts "eco: wire slew, $nets nets split by $made buffers"
    return $made
}

# Slew by sizing alone
# In run t16 (13e2253) 22 pins were over the slew limit after the route,
# most at the end of single AO21x1 wires of about 85 um in the spine's
# column, and repair_design put 44 buffers into that column: the route
# then stuck at 354 to 386 markers there. A stronger drive on the same
# wire needs no new net, so each driver of a net with a load over
# threshold_ps on the extraction first takes the next drive of its own
# function and flavour, up to three steps; repair_design then takes what
# is left.
proc drive_of {name} {
    if {![regexp {^(.*x)(p?)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem point digits fast suffix]} {
        return {}
    }
    set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
    return [list "$stem|$suffix" $drive]
}
proc size_slew_drivers {threshold_ps} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            # The platform's dont-use list bars these drives
            if {[string match "*x1p*" $name] || [string match "*xp*" $name]} {
                continue
            }
            set key [drive_of $name]
            if {$key ne {}} {
                dict lappend families [lindex $key 0] [list [lindex $key 1] $name]
            }
        }
    }
    set sized 0
    for {set step 1} {$step <= 3} {incr step} {
        set changed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver NULL
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
                    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
                        set worst $slew
                    }
                }
            }
            if {$driver eq "NULL" || $worst <= $threshold_ps} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$inst isDoNotTouch]} {
                continue
            }
            set key [drive_of [$master getName]]
            if {$key eq {} || ![dict exists $families [lindex $key 0]]} {
                continue
            }
            set next {}
            foreach candidate [lsort -real -index 0 [dict get $families [lindex $key 0]]] {
                if {[lindex $candidate 0] > [lindex $key 1]} {
                    set next [lindex $candidate 1]
                    break
                }
            }
            if {$next eq {}} {
                continue
            }
            puts [format "eco: slew sizing, %s: load %.1f ps, %s to %s" \
                [$net getName] $worst [$master getName] $next]
            $inst swapMaster [[ord::get_db] findMaster $next]
            incr changed
        }
        incr sized $changed
        if {$changed == 0} {
            break
        }
    }
    puts "eco: slew sizing, $sized drivers stronger"
    return $sized
}

# Hold misses that the repair leaves untouched
# In run r13 the hold repair of each round listed the scan input
# u_response...gen_entry[3].value[7] SI at -0.3 ps at FF, reported it mended
# (its worst endpoint at the end +5.5 ps in the first round, +10.1 ps in
# the second), yet put no buffer on its path: the route's extraction gave
# -0.3 ps again, in fresh sessions too. Every input pin that misses hold at
# FF ahead of the repair, and whose net and driver the repair left as they
# were, gets one HB4xp67 of its own ahead of it where its setup slack at SS
# is at least 200 ps: on that pin (trial h2, round 2's database of r13) the
# cell gave 64.5 ps at FF, hold +70.8 ps, and 139.1 ps at SS. The next
# round's extraction judges the result.
proc hold_miss_pins {} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $end endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins [list [get_full_name $pin] [[$iterm getNet] getName] [net_driver [$iterm getNet]]]
    }
    return $pins
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        }
    }
    return {}
}
proc delay_unrepaired_pins {missed} {
    set made 0
    foreach item $missed {
        lassign $item name net_name driver
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name || [net_driver $net] ne $driver} {
            continue
        }
        set setup [get_property $pin slack_max_rise]
        set setup_fall [get_property $pin slack_max_fall]
        if {$setup_fall < $setup} {
            set setup $setup_fall
        }
        if {$setup < 200} {
            puts [format "eco: hold, %s left by the repair, setup %.1f ps: no delay cell" $name $setup]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_pin -net_name hold_pin_net
        puts [format "eco: hold, %s left by the repair: one HB4xp67 ahead of it" $name]
        incr made
    }
    puts "eco: hold, $made pins given a delay cell after the repair"
    return $made
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
# Detailed route, returning the markers of the router's last report. A
# missing report counts as a failure. The router's output also goes to
# log_file, where a stop on a pin without an access point names the pin.
proc route_eco {drc_file log_file} {
    file delete $drc_file
    tee -file $log_file [list detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1]
    if {![file exists $drc_file]} {
        error "the router wrote no DRC report"
    }
    return [llength [marker_nets $drc_file]]
}

# The markers of a router report, each as the list of nets that it names
proc marker_nets {drc_file} {
    set channel [open $drc_file]
    set text [read $channel]
    close $channel
    set markers {}
    foreach chunk [lrange [split [regsub -all -line {^\s*violation type} $text "\x01"] "\x01"] 1 end] {
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $chunk] {
            lappend nets $name
        }
        lappend markers $nets
    }
    return $markers
}

# Signal nets by name, skipping names that are not nets of the block
proc signal_nets {names} {
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Route on kept wires. In run t16 (13e2253) the first round's route stopped
# on DRT-1231, a pin without an access point on a net that the round had not
# touched (u_response...value[11] SE), and the whole re-lay that followed
# stuck at 386 markers around the round's new buffers in the spine's column.
# A stop on such a pin now takes the wires of every net of its instance, and
# markers take the wires of the nets that they name; the route then runs
# again on the other wires, up to four times in all.
proc route_kept {drc_file log_file} {
    for {set try 1} {$try <= 4} {incr try} {
        if {[catch {route_eco $drc_file $log_file} markers]} {
            set channel [open $log_file]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
            close $channel
            if {$pins eq {}} {
                error $markers
            }
            set names {}
            foreach {match pin} $pins {
                set inst [$::block findInst [file dirname $pin]]
                if {$inst eq "NULL"} {
                    error "DRT-1231 names $pin, which is not an instance's pin"
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend names [[$iterm getNet] getName]
                    }
                }
            }
            set nets [signal_nets $names]
            destroy_wires $nets
            puts "eco: route try $try stopped on a pin without an access point; [llength $nets] nets of its instance lose their wires"
            continue
        }
        if {$markers == 0} {
            return 0
        }
        set names {}
        foreach marker [marker_nets $drc_file] {
            lappend names {*}$marker
        }
        set nets [signal_nets $names]
        puts "eco: route try $try left $markers DRC markers; the [llength $nets] nets that they name lose their wires"
        destroy_wires $nets
    }
    return [route_eco $drc_file $log_file]
}

# Rounds
# The hold repair judges the nets that repair_design changed by their
# placement estimates. In run t10 (round one alone) it ended at +5.7 ps by
# them, and the new route's extraction gave -16.1 ps at SS on scan_in[39]
# into u_slice4, whose input buffer repair_design had made stronger. A hold
# margin of 25 ps for that gap (second try of t10) put 3,773 endpoints,
# most of them scan inputs, under repair and took setup at SS to
# -141.8 ps. A second round instead repairs what the first round's route
# left, on that route's extraction, where every net the first round made is
# extracted, and routes again. It runs only when the first round's
# extraction shows a hold, slew or capacitance violation.
#
# Up to r9 each round routed every signal net again, clock nets too, so a
# net that the round did not touch could still come out longer. In release run r7 the
# second round left 15 pins over the slew limit (a scan-enable net of 63
# loads at up to 323.8 ps, whose driver was a BUFx24 already) and a shift
# path at -2.8 ps of hold at FF, whose capture clock's leaf wire had
# changed; r6's second round had left one slew pin. Rounds therefore go on,
# up to four, until a route's extraction is clean, and from the second
# round on the hold repair aims 10 ps over the limit (5 ps in the first),
# since r7's second route moved hold by 7.8 ps against its estimate.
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

global_route -start_incremental
# The SDC holds scan_en and test_mode at 0, and repair_design leaves such
# nets alone, so they are freed for it as at placement.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
split_wire_slew_nets 256 16
# The sizing leaves the parasitics' state unsettled for the repairs
# (EST-0104), so the estimates and the extraction are read again.
if {[size_slew_drivers 290] > 0} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $current_spef
    }
}
# Placement estimates of the new nets leave out the detours of routing, so
# the repair aims 20% under the slew and capacitance limits on the nets
# that it changes.
repair_design -slew_margin 20 -cap_margin 20
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}
# In run r9 the first round aimed 5 ps over the limit on placement
# estimates and its route's extraction gave -10.8 ps at SS, the second
# -4.4 ps: the estimates were up to 15.8 ps optimistic on the repaired
# paths, so the repair aims 15 ps over.
repair_timing -setup -setup_margin 15 -max_passes 2 -max_iterations 100 -verbose
# As in the clock tree stage, HB4xp67 may serve for hold.
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
set hold_missed [hold_miss_pins]
repair_timing -hold -hold_margin [expr {$round == 1 ? 5 : 10}] -max_buffer_percent 20 -verbose
delay_unrepaired_pins $hold_missed
set_dont_use $hold_cells

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_insts $name]
            && [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
# New and resized cells keep one site free on each side. In run t16 the
# first round legalised twelve new BUFx6f into about 7 by 20 um of the
# spine's column, and the route stuck at 386 markers around them.
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend moving [sta::find_instance [$inst getName]]
    }
}
set_placement_padding -left 1 -right 1 -instances $moving
legalize
set_placement_padding -left 0 -right 0 -instances $moving
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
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
    if {$touched} {
        lappend touched_nets $net
    }
}
# Incremental route: only the touched nets lose their wires, and every
# other net keeps its wires as the router's starting point. In runs t4,
# s12 and r10 the router laid every net again over kept wires (1.4 and
# 2.7 million markers in its first pass; r10's session then crashed),
# because the stage had extracted in its own session, which orders the
# wires again; until r9 every signal wire therefore went and each round
# cost a whole route (about 50 minutes in r9). On wires as the router
# left them it keeps them: on the routed slice of r10 (run e2) 32,240 of
# 32,292 nets came out unchanged with 0 markers, and on a small block
# (run e1) an extraction in the session brought the old behaviour back.
destroy_wires $touched_nets
puts [format "eco: %d instances changed or added, %d nets rerouted, the other nets keep their wires" \
    [dict size $changed_insts] [llength $touched_nets]]
global_route -end_incremental

check_placement -verbose
global_connect
check_layout

set drc_file $report_dir/eco_drc.rpt
# Should the route on kept wires still stop or end with markers, the
# round falls back to the whole re-lay that every round made up to r9,
# and the log says so.
set route_log $build/logs/9_eco_route$round.log
set failed [catch {route_kept $drc_file $route_log} markers]
if {$failed || $markers > 0} {
    puts "eco: the route on kept wires [expr {$failed ? "stopped: $markers" : "left $markers DRC markers"}]; every signal wire is laid again"
    set all {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend all $net
        }
    }
    destroy_wires $all
    set markers [route_eco $drc_file $route_log]
}
puts "eco: $markers DRC markers"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
check_antennas -report_file $report_dir/eco_antennas.txt

write_stage 9_eco
set after_name [after_name $round]
file delete $build/$after_name.spef
read_extracted 9_eco $after_name
report_corners $after_name
puts [format "$after_name: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
# The vt stage swaps flavours on these wires and reads their extraction.
file copy -force $build/$after_name.spef $build/9_eco.spef
if {$round >= $max_rounds} {
    end_rounds
}
