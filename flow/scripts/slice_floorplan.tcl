# Slice floorplan: outline from the netlist, SRAMs, pins and taps
source flow/scripts/slice_setup.tcl

read_kit
read_verilog $stage_dir/1_synth.v
link_design $design
read_constraints $::env(SLICE_SDC)
free_test_controls

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Placed area expected from the netlist. Each DFFHQN flop becomes the scan
# flop of the same drive, so that growth is counted now.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [area_um2 $scan] - [area_um2 $master]}]
    }
}

# Core outline, fixed since RTL freeze so that the top's placements do not
# move with each synthesis. It was first sized from the netlist at the
# starting utilization (54%) and an aspect of 1.6:1 (run s6: core 171.504 x
# 107.190 um). Run s6 then left 892 router markers in the strip above the
# SRAMs, through which every east-west wire of the slice passes, so the
# core is now 406 rows (109.620 um) tall, which gives the strip 10% more
# horizontal tracks, and as wide as the same area needs. The width is a
# multiple of 0.432 um, a whole number of sites and of the M1 to M6
# vertical track pitches; the height is a whole number of rows.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set row_height 0.270
set width_step 0.432
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_width 168.048
set core_height 109.620
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
        || abs($core_width / $width_step - round($core_width / $width_step)) > 1e-6} {
    error "core $core_width x $core_height um is off the row or track grid"
}
set starting [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.1f%% (target %s%%)" $starting $::env(CORE_UTILIZATION)]

# Margins. The south margin is 8 rows (2.16 um), which puts the SRAMs'
# M4 pins on the M4 tracks (0.048 um pitch) as well as on the rows.
set margin_x 1.080
set margin_y 2.160
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "area: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" \
    $cell_area $scan_growth $macro_area]
puts [format "core: %.3f x %.3f um (%.1f um2 for %.1f um2), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $core_target \
    $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
        [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
set_flow_options

# SRAMs
# West to east: S0 and S1 (half 0) face each other across channel 0, S1
# and S2 stand back to back, and S2 and S3 (half 1) face each other across
# channel 1. The R0 macro has its pins on the west edge, so S0 and S2 are
# mirrored (MY) to face east.
proc sram_half {name} {
    if {[regexp {half_?\[?([01])} $name -> half]} {
        return $half
    }
    if {[regexp {half_?(low|lo)\M} $name]} {
        return 0
    }
    if {[regexp {half_?(high|hi)\M} $name]} {
        return 1
    }
    error "SRAM $name belongs to no datapath half"
}
set srams {}
foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        error "unexpected macro [$inst getName]"
    }
    lappend srams [list [sram_half [$inst getName]] [$inst getName] $inst]
}
set srams [lsort -index 1 -dictionary $srams]
set srams [lsort -index 0 -integer $srams]
if {[llength $srams] != 4 || [lindex $srams 1 0] != 0 || [lindex $srams 2 0] != 1} {
    error "expected two SRAMs in each half, found: [lmap sram $srams {lindex $sram 1}]"
}

# S0 and S3 stand flush with the west and east core edges, so no cell sits
# behind an SRAM where its nets would have to cross one. The two channels
# share the rest, and the strip above the SRAMs holds the spine and cluster
# logic at its two ends.
set sram_width [um [[[lindex $srams 0 2] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0 2] getMaster] getHeight]]
set site_width 0.054
proc on_sites {value} {
    return [expr {floor($value / $::site_width + 1e-6) * $::site_width}]
}

# Each macro starts on a site. The SRAM is not a whole number of sites
# wide, so S2 stands on the first site east of S1, less than a site away,
# and S3 on the last site that keeps it inside the core.
proc next_site {x} {
    return [expr {$::margin_x + ceil(($x - $::margin_x) / $::site_width - 1e-6) * $::site_width}]
}
set channel [on_sites [expr {($core_width - 4 * $sram_width) / 2}]]
set s0_x $margin_x
set s1_x [next_site [expr {$s0_x + $sram_width + $channel}]]
set s2_x [next_site [expr {$s1_x + $sram_width}]]
set s3_x [expr {$margin_x + [on_sites [expr {$core_width - $sram_width}]]}]
set x_list [list $s0_x $s1_x $s2_x $s3_x]
set orientations {MY R0 MY R0}
set y $margin_y
foreach sram $srams sram_x $x_list orient $orientations index {0 1 2 3} {
    set name [lindex $sram 1]
    place_macro -macro_name $name -location [list $sram_x $y] -orientation $orient -exact
    [lindex $sram 2] setPlacementStatus FIRM
    puts [format "S%d %s at (%.3f, %.3f) %s" $index $name $sram_x $y $orient]
}
puts [format "channels %.3f and %.3f um, strip above the SRAMs %.3f um" \
    [expr {$s1_x - $s0_x - $sram_width}] [expr {$s3_x - $s2_x - $sram_width}] \
    [expr {$core_height - $sram_height}]]
check_macros

# Keep-outs
# Rows stop 2 um short of every SRAM, which keeps cells off the pin edges
# and away from the supply pins at the macro ends.
set halo 2.0
foreach inst [macros] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Routing keep-outs at the top of the SRAMs' pin edges (slice_setup.tcl)
sram_corner_keepouts

# Strip above the middle SRAMs
# The join of the two halves sits above SRAMs 1 and 2, and every east-west
# wire also passes there. In run s6 the placer filled that part of the
# strip to its density target and the router left 892 markers in it. A
# partial blockage holds the cells there to half of the area, so that the
# join spreads along the strip and into the channel tops and M2 keeps
# tracks for the wires that only pass.
set strip_density 50.0
set s1_box [[lindex $srams 1 2] getBBox]
set s2_box [[lindex $srams 2 2] getBBox]
set strip_blockage [odb::dbBlockage_create $block [$s1_box xMin] [$s1_box yMax] \
    [$s2_box xMax] [dbu [expr {$margin_y + $core_height}]]]
$strip_blockage setMaxDensity $strip_density
puts [format "strip above SRAMs 1 and 2: at most %.0f%% cells, x %.3f to %.3f um" \
    $strip_density [um [$s1_box xMin]] [um [$s2_box xMax]]]

# Channel mouths
# Run s8 left 17 of its 21 router markers at the north-east corner of
# SRAM 2, where the strip's wires turn down into channel 1 beside the
# SRAM's pin edge. The rows stop 5 um short of the top corner of every
# SRAM's pin edge, which leaves that turn to the wires. The rows are cut
# rather than blocked, so that the taps end each piece on whole sites.
set mouth_x 5.0
set mouth_below 5.0
set mouth_above 3.0
proc cut_rows_at {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set xmin [$box xMin]
        set xmax [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left [expr {($x0 - $xmin) / $step}]
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_west $site $xmin $y $orient HORIZONTAL $left $step
        }
        set start [expr {$xmin + (($x1 - $xmin + $step - 1) / $step) * $step}]
        set right [expr {($xmax - $start) / $step}]
        if {$right > 0} {
            odb::dbRow_create $::block ${name}_east $site $start $y $orient HORIZONTAL $right $step
        }
    }
}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + [dbu $mouth_x]}]
    } else {
        set x0 [expr {[$box xMin] - [dbu $mouth_x]}]
        set x1 [$box xMin]
    }
    cut_rows_at $x0 [expr {[$box yMax] - [dbu $mouth_below]}] $x1 [expr {[$box yMax] + [dbu $mouth_above]}]
}

# Pins
source flow/scripts/slice_pins.tcl

# Taps
# Every row segment gets a tap at both ends, so short rows beside the
# SRAMs are covered too.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo
set shortest 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    set shortest [expr {min($shortest, [um [expr {[$box xMax] - [$box xMin]}]])}]
}
puts [format "rows: %d, shortest %.3f um" [llength [$block getRows]] $shortest]

check_constraints floorplan
write_stage 2_floorplan
