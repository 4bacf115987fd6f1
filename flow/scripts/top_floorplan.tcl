# Top floorplan: two columns of four slices about a north-south spine

source flow/scripts/top_load.tcl
read_verilog $build/1_synth.v
link_design lamar_sf
read_sdc flow/sdc/lamar_sf.func.sdc

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc snap_up {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Placement and track grids
foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitchY]
set m5_pitch [[$tech findLayer M5] getPitchX]
set m5_offset [expr {$m5_pitch / 4}]
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}
set grid_x [lcm $site_width $m5_pitch]
set grid_y [lcm $row_height $m4_pitch]

# Slice outline from its abstract
set slice_master [$db findMaster lamar_sf_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Margin, channel and spine, each snapped up to the grids
set margin_x [snap_up [expr {4 * $dbu}] $grid_x]
set margin_y [snap_up [expr {4 * $dbu}] $grid_y]
set row_pitch [snap_up [expr {$slice_height + 6 * $dbu}] $grid_y]
set channel [expr {$row_pitch - $slice_height}]
if {$channel > 10 * $dbu} {
    error "channel of [um $channel] um is over the 10 um limit"
}

# The east column is mirrored, so its left edge is chosen to put the slice's own
# M5 tracks back on the top's tracks and to stay on the site grid.
set west_x $margin_x
set east_x [snap_up [expr {$west_x + $slice_width + 50 * $dbu}] $site_width]
while {($east_x + $slice_width - 2 * $m5_offset) % $m5_pitch != 0} {
    incr east_x $site_width
}
set spine_x0 [expr {$west_x + $slice_width}]
set spine_x1 $east_x
set core_y1 [snap_up [expr {$margin_y + 3 * $row_pitch + $slice_height}] $row_height]
set die_x1 [expr {$east_x + $slice_width + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
puts "die [um $die_x1] x [um $die_y1] um, spine [um [expr {$spine_x1 - $spine_x0}]] um, channel [um $channel] um"

set edge [snap_up [expr {$dbu / 2}] $row_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
    -core_area [list [um $edge] [um $edge] [um [expr {$die_x1 - $edge}]] [um [expr {$die_y1 - $edge}]]]
source $env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Slice sites, row 0 in the north. Slice N is the one whose cluster pins
# carry the cluN_ ports.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lamar_sf_slice"} {
        continue
    }
    set net [[$inst findITerm clu_upd_valid] getNet]
    set port [lindex [$net getBTerms] 0]
    if {![regexp {^clu(\d)_} [$port getName] -> number]} {
        error "[$inst getName] has no cluster port on clu_upd_valid"
    }
    set row [expr {$number / 2}]
    set y [expr {$margin_y + (3 - $row) * $row_pitch}]
    if {$number % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list [um $west_x] [um $y]] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [um $east_x] [um $y]] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
    set slice($number) $inst
}
if {[array size slice] != 8} {
    error "found [array size slice] slices, not 8"
}

# Cluster ports face the slice pins across the margin, on the same M4 track
set pin_length [expr {$m4_pitch * 5}]
for {set number 0} {$number < 8} {incr number} {
    foreach iterm [$slice($number) getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match clu_* $name]} {
            continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$number % 2 == 0} {
            set x [expr {$pin_length / 2}]
        } else {
            set x [expr {$die_x1 - $pin_length / 2}]
        }
        set top_pin clu${number}_[string range $name 4 end]
        place_pin -pin_name $top_pin -layer M4 -location [list [um $x] [um $y]] \
            -pin_size [list [um $pin_length] 0.024] -force_to_die_boundary
        set placed [[lindex [[$block findBTerm $top_pin] getBPins] 0] getBBox]
        set placed_y [expr {([$placed yMin] + [$placed yMax]) / 2}]
        if {$placed_y != $y || ($y - $m4_pitch / 4) % $m4_pitch != 0} {
            lappend misaligned "$top_pin at [um $placed_y] um, slice pin at [um $y] um"
        }
    }
}

# Each cluster wire must be one straight M4 track across the margin
if {[info exists misaligned]} {
    error "[llength $misaligned] cluster ports off their slice pin's M4 track, first [lindex $misaligned 0]"
}

# Clock in the middle of the spine's north edge, the rest of the socket,
# register and test pins beside it
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set spine_middle [expr {$spine_middle - ($spine_middle - $m5_offset) % $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list [um $spine_middle] [um $die_y1]] \
    -pin_size {0.024 0.24} -force_to_die_boundary
set keep_out [expr {2 * $dbu}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -exclude top:0-[um [expr {$spine_x0 + $keep_out}]] \
    -exclude top:[um [expr {$spine_x1 - $keep_out}]]-[um $die_x1]

# Rows in the spine and in the two outer margins, where the cluster port
# buffers sit; each is clear of the slices by a halo
set halo $dbu
set core [$block getCoreArea]
set west_x1 [expr {$west_x - $halo}]
set east_x0 [snap_up [expr {$east_x + $slice_width + $halo}] $site_width]
set spine_row_x0 [snap_up [expr {$spine_x0 + $halo}] $site_width]
set segments [list \
    margin_west [$core xMin] [expr {($west_x1 - [$core xMin]) / $site_width}] \
    spine $spine_row_x0 [expr {($spine_x1 - $halo - $spine_row_x0) / $site_width}] \
    margin_east $east_x0 [expr {([$core xMax] - $east_x0) / $site_width}]]
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set index [expr {($y - [$core yMin]) / $row_height}]
    odb::dbRow_destroy $row
    foreach {name x0 sites} $segments {
        odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
    }
}

# Taps and end caps in every row
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [um [expr {$halo / 2}]] \
    -halo_width_y [um [expr {$halo / 2}]]

report_design_area
write_db $build/2_floorplan.odb
