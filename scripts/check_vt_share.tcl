# SLVT share of the standard cells of each level and of the whole die, with
# the slice counted once for each of its eight placements. Taps, fill and
# macros are left out. Fails when any share exceeds the limit.
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set levels [list lamar_sf_slice $::env(SLICE_ODB) 8 lamar_sf $::env(TOP_ODB) 1]

proc count_cells {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set counts [dict create L 0 R 0 SL 0 other 0]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] != "CORE"} {
            continue
        }
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
    }
    odb::dbDatabase_destroy $db
    return $counts
}

set failed 0
set total_cells 0
set total_slvt 0
foreach {name odb copies} $levels {
    if {![file exists $odb]} {
        puts "vt_share: $odb is missing"
        exit 2
    }
    set counts [count_cells $odb]
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
    if {$cells == 0} {
        puts "vt_share: no standard cells in $odb"
        exit 2
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "vt_share: %-15s %6d cells, LVT %6d, RVT %6d, SLVT %6d (%.1f%%)" $name $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
    if {$share > $limit} {
        puts [format "vt_share: %s exceeds %.1f%%" $name $limit]
        set failed 1
    }
    incr total_cells [expr {$copies * $cells}]
    incr total_slvt [expr {$copies * [dict get $counts SL]}]
}

set share [expr {100.0 * $total_slvt / $total_cells}]
puts [format "vt_share: all levels     %6d cells, SLVT %6d (%.1f%%)" $total_cells $total_slvt $share]
if {$share > $limit} {
    puts [format "vt_share: the die exceeds %.1f%%" $limit]
    set failed 1
}
if {$failed} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: pass"
