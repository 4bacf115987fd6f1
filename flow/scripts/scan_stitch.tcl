# Scan chain stitching by odb, for the slice and the top
#
# SDFH has only QN, so every chain inverts at each flop. The chain file
# lists each chain from scan_in to scan_out for the scan shift simulation.

# The clock port that drives a net, through clock gates and buffers, with a
# trailing "~" for each inversion.
proc scan_clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName][string repeat ~ $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match INV* [$master getName]]} {
                incr inversions
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock of net [$net getName] passes [$inst getName] ([$master getName])"
        }
    }
    error "clock of net [$net getName] not traced"
}

# The RTL ties unused scan outputs low, through a tie cell and the buffer
# that synthesis puts on every port. Both go, and nothing else may.
proc scan_remove_constant {iterm port} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} $master]} {
        error "$port is already driven by [$inst getName] ($master)"
    }
    $iterm disconnect
    if {[string match BUF* $master]} {
        set input [$inst findITerm A]
        set net [$input getNet]
        $input disconnect
        if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            scan_remove_constant [lindex [$net getITerms] 0] $port
        }
    }
    odb::dbInst_destroy $inst
}

proc scan_port {block format index} {
    set bterm [$block findBTerm "${format}\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan port ${format}\[$index\] not found"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block [$bterm getName]]
    }
    return $bterm
}

# The net on a pin, created when the pin has none
proc scan_pin_net {block iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

# Serpentine order through the flops of one strip, in columns walked west
# to east and alternately up and down. Links between neighbours then run
# north-south, which stays possible over an SRAM on M5, where an east-west
# link would have to go round it.
proc scan_serpentine {flops column_width} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $flop $column $along [$flop getName]]
    }
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}

# Every scan flop joins a chain of its own clock domain, at most max_length
# long. Running it again drops the old links and restitches, so the chains
# are built by name at the scan stage and reordered after placement.
proc scan_stitch {args} {
    array set option {
        -chains {}
        -in scan_in
        -out scan_out
        -max_length 1000
        -sync_pattern {*sync*stage1*}
        -buffer BUFx2_ASAP7_75t_L
        -report ""
    }
    array set option $args
    set db [ord::get_db]
    set block [ord::get_db_block]
    set column_width [ord::microns_to_dbu 5.4]

    # Scan flops by clock domain
    set domains {}
    set placed 1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        dict lappend domains [scan_clock_root $clock_net] $inst
        if {![$inst isPlaced]} {
            set placed 0
        }
    }
    set domains [dict map {domain flops} $domains {lsort -command scan_by_name $flops}]

    # Chains for each domain: enough for the length limit, and the rest to
    # whichever domain has the longest chains.
    set free [llength $option(-chains)]
    set shares {}
    set demand {}
    foreach domain [lsort [dict keys $domains]] {
        set count [llength [dict get $domains $domain]]
        set needed [expr {($count + $option(-max_length) - 1) / $option(-max_length)}]
        dict set shares $domain $needed
        lappend demand "$count flops of $domain need $needed"
        incr free -$needed
    }
    if {$free < 0} {
        error "[join $demand {, }] chains of at most $option(-max_length),\
            but there are [llength $option(-chains)] chains"
    }
    for {} {$free > 0} {incr free -1} {
        set longest ""
        set worst 0.0
        foreach domain [lsort [dict keys $shares]] {
            set length [expr {double([llength [dict get $domains $domain]]) / [dict get $shares $domain]}]
            if {$length > $worst} {
                set worst $length
                set longest $domain
            }
        }
        dict incr shares $longest
    }

    # Drop the previous stitch
    foreach flops [dict values $domains] {
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
    }

    set chains {}
    set next 0
    foreach domain [lsort [dict keys $domains]] {
        set flops [dict get $domains $domain]
        set count [llength $flops]
        set parts [dict get $shares $domain]
        # Placed flops are cut by x into strips of equal count, one a chain.
        if {$placed} {
            set keyed [lmap flop $flops {list $flop [lindex [$flop getLocation] 0] [$flop getName]}]
            set flops [lmap item [lsort -integer -index 1 [lsort -index 2 $keyed]] {lindex $item 0}]
        }
        set start 0
        for {set part 0} {$part < $parts} {incr part} {
            set size [expr {$count / $parts + ($part < $count % $parts)}]
            set members [lrange $flops $start [expr {$start + $size - 1}]]
            incr start $size
            if {$placed} {
                set members [scan_serpentine $members $column_width]
            }
            # A chain must not end on a synchroniser's first stage, whose
            # output would then reach scan_out directly.
            set last [expr {[llength $members] - 1}]
            for {set i $last} {$i >= 0} {incr i -1} {
                if {![string match $option(-sync_pattern) [[lindex $members $i] getName]]} {
                    break
                }
            }
            if {$i < 0} {
                error "chain of $domain holds only synchroniser first stages"
            }
            if {$i != $last} {
                set keep [lindex $members $i]
                set members [concat [lreplace $members $i $i] [list $keep]]
            }
            lappend chains [list [lindex $option(-chains) $next] $domain $members]
            incr next
        }
    }

    # Connections: scan_in to the first SI, each QN to the next SI, the last
    # QN through a buffer to scan_out.
    foreach chain $chains {
        lassign $chain index domain members
        set previous [[scan_port $block $option(-in) $index] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [scan_pin_net $block [$flop findITerm QN]]
        }

        set out_net [[scan_port $block $option(-out) $index] getNet]
        if {[llength [$out_net getBTerms]] != 1} {
            error "$option(-out)\[$index\] shares its net with other ports"
        }
        set buffer_name "scan_out_buffer_$index"
        set buffer [$block findInst $buffer_name]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                scan_remove_constant $iterm "$option(-out)\[$index\]"
            }
        }
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [$db findMaster $option(-buffer)] $buffer_name]
            [$buffer findITerm Y] connect $out_net
        }
        [$buffer findITerm A] connect $previous
        set last [lindex $members end]
        if {[$last isPlaced]} {
            $buffer setLocation {*}[$last getLocation]
            $buffer setPlacementStatus PLACED
        }
    }

    # Chain file
    set lines {}
    foreach chain $chains {
        lassign $chain index domain members
        lappend lines "chain $index domain $domain flops [llength $members] $option(-in)\[$index\] $option(-out)\[$index\]"
        foreach flop $members {
            lappend lines "  [$flop getName]"
        }
        puts [format "scan chain %d: %s, %d flops" $index $domain [llength $members]]
    }
    if {$option(-report) ne ""} {
        set channel [open $option(-report) w]
        puts $channel [join $lines \n]
        close $channel
    }
    return $chains
}

proc scan_by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
