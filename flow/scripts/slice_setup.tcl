# Kit, constraints and checks shared by the slice stages

# Kit files as ORFS resolved them for synthesis
source $::env(SLICE_DIR)/flow_vars.tcl
set design lamar_sf_slice
set stage_dir $::env(SLICE_DIR)
set report_dir $stage_dir/reports

# One corner a session: ss is the slow corner that synthesis used, ff the
# fast one. The SRAM has a single view, which serves both.
proc read_kit {{corner ss}} {
    source $::env(PLATFORM_TCL)
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    switch $corner {
        ss { set libs $::env(LIB_FILES) }
        ff { set libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        default { error "unknown corner $corner" }
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

proc set_flow_options {} {
    # Scan flops and clock gates may be sized here, unlike in synthesis.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
    source $::env(SET_RC_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Object queries that fail on a pattern that matches nothing, so a typing
# error in an SDC stops the stage instead of dropping a constraint.
proc strict_query {command args} {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $flags || "-of_objects" in $flags} {
        return [::loose_$command {*}$args]
    }
    # OpenSTA throws rather than warns on some patterns that match nothing.
    foreach pattern $patterns {
        if {[catch {::loose_$command {*}$flags $pattern} found] || ![llength $found]} {
            error "SDC: $command $pattern matches nothing"
        }
    }
    return [::loose_$command {*}$args]
}

proc read_constraints {sdc} {
    if {![info exists ::sdc_session]} {
        set ::sdc_session flow
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::loose_$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $queries {
        interp alias {} ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

# The flow times the test controls as ordinary inputs, where the functional
# SDC holds them at 0. Repair then buffers scan_en to every scan flop, and
# hold repair after the clock tree sees the shift paths from QN to SI.
proc free_test_controls {} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
    }
    # scan_en only switches between shift and capture, which the tester
    # spaces by whole 10 ns shift periods, so its tree to every scan flop is
    # not held to the functional period. Repair still fixes its slew and
    # load, and its hold check stays.
    set_false_path -setup -from [get_ports scan_en]
}

# Fails on any unconstrained endpoint, unclocked register, port without a
# delay, combinational loop or clock problem.
proc check_constraints {name} {
    set file $::report_dir/${name}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -loops -generated_clocks > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_setup found problems, see $file"
    }
    puts "check_setup: clean"
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Macros inside the core, on the manufacturing grid and free of overlaps
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [macros] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                error "macro $name is off the manufacturing grid"
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [llength [macros]] legal"
}

# Supply nets must reach every instance that is placed
proc check_supplies {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            error "check_power_grid failed on $net: $message"
        }
    }
}

# Chain indices, one for each scan_in bit that the RTL declares
proc scan_chain_indices {} {
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend indices $index
        }
    }
    return [lsort -integer $indices]
}

proc write_stage {name} {
    write_db $::stage_dir/$name.odb
}

# Routing keep-outs at the top of each SRAM's pin edge
# Every ECO route from run s10 to release run r3 and run s14 left its
# markers within 0.7 um of the north-east corner of SRAM
# u_half_high.g_word[0], where the wires of channel 2 turn into the strip
# beside the SRAM's three top pins (we_in, ce_in and clk, 0.4 to 1.0 um
# below its top edge): M2 and M4 wires 10 to 20 nm from the SRAM's edge
# beside those pins, and an M4 wire on the corner itself (r3: one short,
# three spacing markers). The router meets the same corner at every SRAM's
# pin edge. Blockages keep M2 and M3 0.1 um off the edge beside the top
# pins, and M4 off the corner above the clk pin, on both sides of the
# corner; the pins stay reachable on M4 from the channel. The kit holds
# M4 wires 72 nm off a shape wider than 25 nm, such as a blockage: with the
# M4 blockage 68 nm above the clk pin, each SRAM's clock wire ended 4 nm
# too close (run s15), so the blockage starts 108 nm above it. Each SRAM gets
# them once (a property of the block marks it), so a stage that reads a
# database with them adds none.
set sram_keepout_m23 {0.1 1.2 0.1}
set sram_keepout_m4 {0.3 0.3 0.30 0.1}
proc sram_corner_keepouts {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set mark [odb::dbIntProperty_find $block sram_keepouts]
    if {$mark ne "NULL"} {
        puts "keep-outs: [$mark getValue] routing blockages in place, none added"
        return
    }
    lassign $::sram_keepout_m23 m23_out m23_below m23_above
    lassign $::sram_keepout_m4 m4_in m4_out m4_below m4_above
    set count 0
    foreach inst [macros] {
        set box [$inst getBBox]
        set top [$box yMax]
        # The pins are on the west edge of the master: east after MY.
        if {[$inst getOrient] eq "MY"} {
            set edge [$box xMax]
            set sign 1
        } elseif {[$inst getOrient] eq "R0"} {
            set edge [$box xMin]
            set sign -1
        } else {
            error "keep-outs: SRAM [$inst getName] has orientation [$inst getOrient]"
        }
        set rects {}
        foreach layer {M2 M3} {
            lappend rects $layer $edge [expr {$edge + $sign * [ord::microns_to_dbu $m23_out]}] \
                [expr {$top - [ord::microns_to_dbu $m23_below]}] [expr {$top + [ord::microns_to_dbu $m23_above]}]
        }
        lappend rects M4 [expr {$edge - $sign * [ord::microns_to_dbu $m4_in]}] [expr {$edge + $sign * [ord::microns_to_dbu $m4_out]}] \
            [expr {$top - [ord::microns_to_dbu $m4_below]}] [expr {$top + [ord::microns_to_dbu $m4_above]}]
        foreach {layer xa xb y0 y1} $rects {
            set x0 [expr {min($xa, $xb)}]
            set x1 [expr {max($xa, $xb)}]
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr count
        }
    }
    if {$count != 3 * [llength [macros]]} {
        error "keep-outs: $count blockages for [llength [macros]] SRAMs"
    }
    odb::dbIntProperty_create $block sram_keepouts $count
    puts "keep-outs: $count routing blockages at the top of the SRAMs' pin edges"
}
