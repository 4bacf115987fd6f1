# Top detailed placement, with timing, utilization and a picture

source flow/scripts/top_load.tcl
load_stage 5_gpl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing at the slow corner, the slices by their abstract's Liberty
set report $build/reports/6_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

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
close $channel
puts [exec cat $summary]

# Picture of the placed top
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/reports/6_place.png

write_db $build/6_place.odb
