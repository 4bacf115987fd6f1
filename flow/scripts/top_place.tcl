# Top detailed placement and timing repair, with reports and a picture

source flow/scripts/top_load.tcl
load_stage 5_gpl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Legal placement, then repair on its parasitics. Repair puts the repeaters
# of nets that cross a slice on top of it, up to 87 um from the nearest row,
# so the placer may move cells by up to 180 um, and up to 40 um past the socket
# fence (the limits are in microns).
set displacement {180 40}

# One tie cell for each constant pin, in the fence of its load
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $port
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm H]
    if {$output eq "NULL"} {
        set output [$inst findITerm L]
    }
    foreach iterm [[$output getNet] getITerms] {
        set group [[$iterm getInst] getGroup]
        if {[$iterm getInst] ne $inst && $group ne "NULL"} {
            $group addInst $inst
        }
    }
}
detailed_placement -max_displacement $displacement
# The functional SDC holds scan_en and test_mode at 0, and repair_design
# leaves such nets alone, so they are freed for it and held again for timing.
estimate_parasitics -placement
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
# Wires of at most 100 um between repeaters. Without a length limit the
# input buffers of the scan inputs sat at their pins on the north edge and
# drove up to 372 um to the southern slices' scan pins; the routed wires
# then gave 300 to 364 ps of slew and 90 to 106 ps of delay at the pins of
# slices 4 and 5 (release run r8), and the ECO's hold repair went back and
# forth on them. On the top of run d2 the limit added 385 buffers and left
# no slice input net over 100 um (52 before), at 0.5 ps of setup (run p1).
# A wire's own RC gives a 100 um signal wire about 60 ps of slew at the
# platform's estimate.
repair_design -max_wire_length 100
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}
detailed_placement -max_displacement $displacement

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split" -skip_last_gasp
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
write_db $build/6_place.odb

# Timing at the slow corner, the slices by their abstract's Liberty
estimate_parasitics -placement
set report $build/reports/6_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Worst endpoints, one path each, with their depth in cells
set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1]
set worst {}
foreach end [lrange [lsort -command {apply {{a b} {
        expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] 0 4] {
    set pins [[$end path] pins]
    set cells {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            lappend cells [get_full_name [$pin instance]]
        }
    }
    lappend worst [format "%7.1f ps  %2d cells  %s -> %s" [sta::time_sta_ui [$end slack]] \
        [llength [lsort -unique $cells]] [get_full_name [lindex $pins end]] [get_full_name [$end pin]]]
}

# Utilization of the rows: standard cells over row area, spine and margins apart
set block [ord::get_db_block]
foreach row [$block getRows] {
    regexp {^(\w+?)_\d+$} [$row getName] -> region
    set box [$row getBBox]
    if {![info exists row_area($region)]} {
        set row_area($region) 0.0
        set cell_area($region) 0.0
    }
    set row_area($region) [expr {$row_area($region) + [$box dx] * double([$box dy])}]
    set row_span($region) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set x [lindex [$inst getLocation] 0]
    foreach region [array names row_span] {
        lassign $row_span($region) x0 x1
        if {$x >= $x0 && $x < $x1} {
            set cell_area($region) [expr {$cell_area($region) + [$master getWidth] * double([$master getHeight])}]
        }
    }
}

set summary $build/reports/6_place_summary.txt
set channel [open $summary w]
puts $channel [format "WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps (SS, placement parasitics)" $wns $tns $hold]
foreach region [lsort [array names row_area]] {
    puts $channel [format "%s rows: %.1f um2, standard cells %.1f um2, utilization %.1f%%" $region \
        [expr {$row_area($region) / 1e6}] [expr {$cell_area($region) / 1e6}] \
        [expr {100.0 * $cell_area($region) / $row_area($region)}]]
}
puts $channel "worst paths:"
puts $channel [join $worst \n]
close $channel
puts [exec cat $summary]

# Picture of the placed top: slices, spine cells, fences and pins
set options {}
foreach option {
    {Nets/* false} {Instances/Physical/* false} {Tracks/* false} {Rows/* false}
    {Misc/Regions true} {Misc/Scale\ bar true} {Misc/Instances/Names true}
} {
    lappend options -display_option $option
}
save_image -width 2000 {*}$options $build/reports/6_place.png
