# Top power grid: rails and straps in the spine, M8/M9 over the die and down to the slices

source flow/scripts/top_load.tcl
load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 pitch is stretched from 5.4 um so that a strap pair also lands in the
# middle of each outer margin, whose rows hold only the cluster port buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach side {west east} {
    set x0 {}
    set x1 {}
    foreach row [$block getRows] {
        if {[string match margin_${side}_* [$row getName]]} {
            set box [$row getBBox]
            lappend x0 [$box xMin]
            lappend x1 [$box xMax]
        }
    }
    set middle($side) [expr {([tcl::mathfunc::max {*}$x0] + [tcl::mathfunc::min {*}$x1]) / 2.0 / $dbu}]
}
set strap_width 0.12
set strap_spacing 0.072
set span [expr {$middle(east) - $middle(west)}]
set strap_pitch [expr {round($span / round($span / 5.4) * 1000) / 1000.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {$middle(west) - $core_x0 - $strap_width - $strap_spacing / 2}]
puts "M5 straps: pitch $strap_pitch um, offset $strap_offset um"

# Rows: M1/M2 rails under M5 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

# Die-wide mesh that the bumps will feed
# Its pitch divides the pitch of the slice rows, about 10.8 um, so that the
# mesh crosses every slice at the same heights and each slice placement gets
# the same feed points (scripts/power_sources.tcl checks it). With the fixed
# slice outline the rows are 120.96 um apart, so the pitch is 10.08 um.
set slice_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lamar_sf_slice"} {
        lappend slice_ys [lindex [$inst getLocation] 1]
    }
}
set slice_ys [lsort -integer -unique $slice_ys]
if {[llength $slice_ys] != 4} {
    error "slices on [llength $slice_ys] rows, not 4"
}
set row_pitch [expr {([lindex $slice_ys 1] - [lindex $slice_ys 0]) / double($dbu)}]
# The divisor nearest 10.8 um that lies on the database grid
set mesh_pitch 0
set row_dbu [expr {round($row_pitch * $dbu)}]
foreach count [lsort -command [list apply {{target a b} {
        expr {abs($::row_pitch / $a - $target) < abs($::row_pitch / $b - $target) ? -1 : 1}}} 10.8] \
        {8 9 10 11 12 13 14}] {
    if {$row_dbu % $count == 0} {
        set mesh_pitch [expr {double($row_dbu / $count) / $dbu}]
        break
    }
}
if {!$mesh_pitch} {
    error "no mesh pitch near 10.8 um divides the slice row pitch of $row_pitch um"
}
puts "mesh: pitch $mesh_pitch um, [expr {round($row_pitch / $mesh_pitch)}] to a slice row of $row_pitch um"
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0 \
    -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0 \
    -extend_to_boundary -allow_out_of_core

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# M6 and M7 straps under each M8 strap pair
# A stack straight from M5 to M8 takes the M8 strap's 1.6 um height on M6,
# where M6 may be at most 0.64 um tall (M6.W.2, 1,424 markers in run o3),
# and pdngen puts its V6 cuts 34 nm apart where the deck wants 45 nm
# (V6.S.1-2-3, 89,820 markers). M6 straps 0.544 um tall, centred under the
# M8 straps, and M7 straps 0.544 um wide on the same pitch carry the
# connection instead, with the cuts 78 nm apart.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 2.656 -pitch $mesh_pitch -offset 2.528 \
    -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.656 -pitch $mesh_pitch -offset 2.528 \
    -extend_to_boundary -allow_out_of_core
# A pair of M6 straps across the middle of each slice row
# Sign-off's drop analysis takes each slice's current out of every M5 strap
# at the strap's middle, the slice's middle height. In run t9 (top_t9) the
# nearest M6 straps of the mesh crossed the slice's VDD straps 4.6 and 5.5 um
# away from there and its VSS straps 2.3 and 7.8 um away, and the M5 straps
# (0.12 um wide, 3.9 ohm/um) carried about 0.7 mA each over that length:
# 16 of the 18.7 mV of drop on VDD. With M5 taken as lossless the same
# analysis gave 2.7 mV. A VDD strap 0.6 um below the middle and a VSS strap
# 0.6 um above it, joined to the slice's M5 straps below and to the M7
# straps above, feed each strap next to that point. In the slice the pair
# also sits where its own rows draw their current from the strap.
set slice_height [expr {[[ord::get_db] findMaster lamar_sf_slice] ne "NULL"
    ? [[[ord::get_db] findMaster lamar_sf_slice] getHeight] / double($dbu) : 0}]
if {$slice_height <= 0} {
    error "no slice master"
}
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set middle_y0 [expr {[lindex $slice_ys 0] / double($dbu) + $slice_height / 2}]
# pdngen puts the first strap's centre line at the offset from the core's
# lower edge (seen in this stage's database), so the offset names the
# middle of the VDD strap.
set middle_offset [expr {$middle_y0 - 0.6 - $core_y0}]
puts "slice middle straps: first middle at $middle_y0 um, offset $middle_offset um, pitch $row_pitch um"
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.656 -pitch $row_pitch -offset $middle_offset \
    -starts_with POWER -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each slice's M5 straps are its supply pins, joined to M8 by via stacks where
# they cross. The halo covers the channels between slices, which have no rows,
# and stays clear of the margin rows beside them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lamar_sf_slice -halo {0.5 3.5 0.5 3.5}
add_pdn_connect -grid slices -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Each slice row must have its middle pair where it was meant to go.
foreach net {VDD VSS} low {-0.872 0.328} {
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                dict set found [$box yMin] 1
            }
        }
    }
    foreach y $slice_ys {
        set want [expr {round(($y / double($dbu) + $slice_height / 2 + $low) * $dbu)}]
        if {![dict exists $found $want]} {
            error "no $net M6 strap at [expr {$want / double($dbu)}] um in the middle of the slice row at [expr {$y / double($dbu)}] um"
        }
    }
}
puts "slice middle straps: in place on all [llength $slice_ys] slice rows"
write_db $build/3_pdn.odb
