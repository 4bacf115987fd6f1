# Slice pins on the two short edges, M4, on M4 tracks
#
# The slice is placed R0 in the west column and MY in the east column. A
# mirror about the vertical axis keeps every y, so with pins only on the
# short edges one north-to-south order serves both columns.

# The bits of a bus port, by query, so the widths follow the RTL
proc bus {name} {
    set pattern [format {^%s\[(\d+)\]$} $name]
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Orders, north to south
set spine [concat spn_prb_valid [bus spn_prb_data] spn_prb_credit \
    spn_rsp_valid [bus spn_rsp_data] spn_rsp_credit \
    spn_reg_valid spn_reg_write [bus spn_reg_addr] \
    [bus spn_reg_wdata] spn_reg_done [bus spn_reg_rdata] spn_rst_n \
    [bus slice_id] test_mode scan_en [bus scan_in] [bus scan_out]]
# Clock pin in the spine column, at the strip's height, where the top's
# row tap drives the root net directly
set spine [linsert $spine [expr {[lsearch -exact $spine spn_rsp_credit] + 1}] clk]
set cluster [concat clu_upd_valid clu_upd_ready [bus clu_upd_data] \
    clu_prb_valid [bus clu_prb_data] clu_prb_credit \
    clu_rsp_valid [bus clu_rsp_data] clu_rsp_credit]

# Every port must be in exactly one list
set planned [lsort [concat $spine $cluster]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$planned ne $ports} {
    error "pin plan and ports differ:\n  planned $planned\n  ports $ports"
}

set track_pitch 0.048
set track_offset 0.012
set pin_length 0.240
proc track_below {y} {
    return [expr {floor(($y - $::track_offset) / $::track_pitch) * $::track_pitch + $::track_offset}]
}

# Spreads pins evenly from y_top down to y_bottom, each on a track
proc place_column {pins x y_top y_bottom} {
    set tracks [expr {int(($y_top - $y_bottom) / $::track_pitch)}]
    set step [expr {max(2, $tracks / [llength $pins])}]
    set y [track_below $y_top]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] \
            -pin_size [list $::pin_length 0.024]
        set y [expr {$y - $step * $::track_pitch}]
    }
    if {$y + $step * $::track_pitch < $y_bottom} {
        error "pins run past the bottom of their range"
    }
}

# The signal pins face the strip above the SRAMs, where their logic is,
# and keep clear of the SRAM keep-outs. The clock pin is one of them.
set east [expr {$die_width - $pin_length / 2}]
set west [expr {$pin_length / 2}]
set top [expr {$die_height - $margin_y}]
set bottom [expr {$margin_y + $sram_height + $halo}]

# Spine edge, east
place_column $spine $east $top $bottom

# Cluster edge, west
place_column $cluster $west $top $bottom

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "pins: %d east, %d west, clock at y = %.3f um" [llength $spine] [llength $cluster] \
    [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
