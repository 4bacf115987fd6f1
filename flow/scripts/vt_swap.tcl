# Threshold-voltage swaps on a routed database
#
# The L, R and SL flavours of an ASAP7 cell share their outline and pin
# shapes, so a swap between them leaves every wire as it is and the
# extracted parasitics stay valid. The ECO stage reroutes every net, and in
# run s9 its repair (setup +8.2 ps in its estimate) came out at -68.8 ps
# once the new wires were extracted, so the last violations are mended here
# by swaps alone, on the extracted parasitics of the route that stays.
#
# Setup at SS: the cells of each failing path go to SLVT, the fastest.
# Hold at FF: on each failing path, the combinational cell with the most
# setup slack goes one step slower (SL to L, L to R), if 40 ps of setup
# stay. In run s9 the first hold session stopped OpenSTA on an assertion in
# its timing graph; its cause was not found, and the hold swaps now leave
# flops alone and run in a session of their own.

proc vt_flavour {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

proc vt_twin {master_name flavour} {
    set parts [vt_flavour $master_name]
    if {![llength $parts]} {
        return NULL
    }
    return [[ord::get_db] findMaster "[lindex $parts 0]$flavour"]
}

# Instances that may be swapped: no clock buffers or gates, no cells that
# are marked do-not-touch (the hold chains), no fill or taps
proc vt_candidate {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![llength [vt_flavour $master]] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc path_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[lsearch -exact $insts $inst] < 0} {
            lappend insts $inst
        }
    }
    return $insts
}

# The pins' own worst setup slack, read as a property
proc setup_slack_through {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Returns the number of swaps made
proc vt_swap_setup {rounds} {
    set swaps 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 400 \
            -endpoint_path_count 1 -slack_max 0]
        set made 0
        foreach end $ends {
            foreach inst [path_insts $end] {
                if {![vt_candidate $inst]} {
                    continue
                }
                set twin [vt_twin [[$inst getMaster] getName] SL]
                if {[lindex [vt_flavour [[$inst getMaster] getName]] 1] eq "SL" || $twin eq "NULL"} {
                    continue
                }
                $inst swapMaster $twin
                incr made
            }
        }
        puts "vt: setup round $round, [llength $ends] failing endpoints, $made cells to SLVT"
        incr swaps $made
        if {!$made} {
            break
        }
    }
    return $swaps
}

proc vt_swap_hold {rounds margin} {
    set slower {SL L L R}
    set swaps 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 400 \
            -endpoint_path_count 1 -slack_max 0]
        set made 0
        foreach end $ends {
            set best NULL
            set best_slack $margin
            foreach inst [path_insts $end] {
                if {![vt_candidate $inst] || [[$inst getMaster] isSequential]} {
                    continue
                }
                set flavour [lindex [vt_flavour [[$inst getMaster] getName]] 1]
                if {$flavour eq "R"} {
                    continue
                }
                set slack [setup_slack_through $inst]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best ne "NULL"} {
                set flavour [lindex [vt_flavour [[$best getMaster] getName]] 1]
                set twin [vt_twin [[$best getMaster] getName] [dict get $slower $flavour]]
                if {$twin ne "NULL"} {
                    $best swapMaster $twin
                    incr made
                }
            }
        }
        puts "vt: hold round $round, [llength $ends] failing endpoints, $made cells slower"
        incr swaps $made
        if {!$made} {
            break
        }
    }
    return $swaps
}

# Slew: the net of each pin over its slew limit gets its driver in SLVT,
# whose outline and pins are those of the cell that it replaces. In run s15
# the ECO's repair, judging the nets that it changed by a global route, left
# 2 of r3's 93 pins, on a net that it had not changed. The pins come from
# OpenSTA's own violator report; a count that differs from OpenSTA's
# violation count stops the stage.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [parse_slew_violators $text [sta::max_slew_violation_count]]
}

proc parse_slew_violators {text count} {
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report: unparsed line: $line"
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] != $count} {
        error "slew report: [llength $pins] pins read, OpenSTA counts $count"
    }
    return $pins
}

proc net_driver_of_pin {pin_name} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "slew report: no instance in pin $pin_name"
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "slew report: no instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc vt_swap_slew {} {
    set pins [slew_violator_pins]
    set made 0
    set left {}
    set swapped {}
    foreach pin $pins {
        # A port has no driver in the block to swap
        if {![string match */* $pin]} {
            lappend left $pin
            continue
        }
        set driver [net_driver_of_pin $pin]
        if {$driver ne "NULL" && [dict exists $swapped [$driver getName]]} {
            continue
        }
        if {![vt_candidate $driver]} {
            lappend left $pin
            continue
        }
        set master [[$driver getMaster] getName]
        if {[lindex [vt_flavour $master] 1] eq "SL"} {
            lappend left $pin
            continue
        }
        $driver swapMaster [vt_twin $master SL]
        dict set swapped [$driver getName] 1
        incr made
    }
    puts "vt: slew, [llength $pins] pins over the limit, $made drivers to SLVT"
    foreach pin $left {
        puts "vt: slew at $pin: its driver is in SLVT already or may not be swapped"
    }
    return $made
}

# Clock slew: the clock driver (buffer, inverter or clock gate) of each
# register clock pin whose slew at SS passes the given figure goes to SLVT,
# on the same outline and wires. The tree and repair judge the clock at SS
# and FF only; sign-off holds the clock slew to 60 ps at TT. In release run
# r4 a clock gate, ICGx5 in LVT, drove 22 registers with 75.0 ps at SS and
# 60.9 ps at TT (3 pins over). Returns the number of swaps.
proc vt_swap_clock_slew {limit_ps} {
    set drivers {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "clock slew: OpenSTA has no pin [$iterm getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew eq "INF"} {
                error "clock slew: no slew at [$iterm getName]"
            }
            if {$slew <= $limit_ps} {
                continue
            }
            incr pins
            foreach driver_iterm [$net getITerms] {
                if {[$driver_iterm isOutputSignal]} {
                    dict set drivers [[$driver_iterm getInst] getName] [$driver_iterm getInst]
                }
            }
        }
    }
    set made 0
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        set parts [vt_flavour $master]
        if {![llength $parts] || [lindex $parts 1] eq "SL"} {
            puts "vt: clock slew: $name ($master) may not be swapped"
            continue
        }
        $driver swapMaster [vt_twin $master SL]
        incr made
    }
    puts "vt: clock slew, $pins register clock pins over $limit_ps ps at SS, $made clock drivers to SLVT"
    return $made
}
