# Stage summary: timing at the loaded corner, area and threshold voltages

proc report_stage {name {paths 5}} {
    set file $::report_dir/${name}_timing.txt
    set block [ord::get_db_block]

    # Area and cell mix. Utilization counts every placed cell, taps
    # included, and the macros, over the core.
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flavours {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set lines {}
    lappend lines [format "%s: %d cells without taps, cell area %.1f um2, SRAMs %.1f um2, core %.1f um2" \
        $name $cells $cell_area $macro_area $core_area]
    lappend lines [format "%s: utilization %.2f%%" $name $utilization]
    foreach flavour [lsort [dict keys $flavours]] {
        set count [dict get $flavours $flavour]
        lappend lines [format "%s: %s %d cells (%.1f%%)" $name $flavour $count [expr {100.0 * $count / $cells}]]
    }

    # Timing
    lappend lines [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -sort_by_slack] {
        # The path lists its pins from the endpoint back to the clock
        # source. The startpoint is the last pin of the clock network, a
        # register's clock pin, or else the input port.
        set pins [lreverse [[$path_end path] pins]]
        set start [lindex $pins 0]
        set depth 0
        set seen {}
        foreach pin $pins {
            if {[sta::is_clock $pin]} {
                set start $pin
                continue
            }
            set inst [$pin instance]
            if {$inst ne "NULL" && $inst ne [$start instance] && [$pin is_driver] &&
                ![dict exists $seen $inst]} {
                dict set seen $inst 1
                incr depth
            }
        }
        lappend lines [format "%s: slack %.1f ps, %d cells, %s -> %s" $name \
            [sta::time_sta_ui [$path_end slack]] $depth \
            [get_full_name $start] [get_full_name [lindex $pins end]]]
    }
    puts [join $lines \n]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
