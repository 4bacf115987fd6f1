# Slice clock tree and timing repair at both corners
source flow/scripts/slice_setup.tcl
source flow/scripts/slice_corners.tcl

read_corners
read_db $stage_dir/6_dpl.odb
set_flow_options
read_constraints $::env(SLICE_SDC)
free_test_controls

# The tree rises to M5, whose resistance is about a third of the platform's
# clock wire estimate.
set_wire_rc -clock -layer M5

# Clock tree
# The tree is built here in four stages: a root, branches, mids and leaves. Each clock gate is a leaf: it is sized up and
# cloned so that it drives its registers directly, in step with the leaf
# buffers of the ungated registers. clock_tree_synthesis gave 324 ps of
# insertion at SS with a separate tree for the gates, delay buffers to
# balance it and two levels under each gate. The SRAMs are leaves of their
# own on the same tree.
set block [ord::get_db_block]

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Groups of at most size items {x y payload}, split at the median of the
# longer side. A group is also split while its box is wider plus taller
# than span (dbu): in run s8 one leaf of 28 registers reached from channel 1
# into the strip, and its clock slew was 167 ps at SS after routing.
proc bisect {items size {span 0}} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && ($span <= 0 || [llength $items] == 1 || $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [bisect [lrange $sorted $half end] $size $span]]
}

proc centroid {group} {
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# One buffer for each group of at most size loads, at the group's centroid.
# Returns the new buffers' inputs.
proc buffer_groups {iterms size cell name {span 0}} {
    set items [lmap iterm $iterms {concat [iterm_xy $iterm] [list $iterm]}]
    set inputs {}
    foreach group [bisect $items $size $span] {
        lassign [centroid $group] x y
        set loads [lmap item $group {sta::find_pin [[lindex $item 2] getName]}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net]
        set inst [sta::sta_to_db_inst $buffer]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend inputs [$inst findITerm A]
    }
    return $inputs
}

# Clock gates as leaves
# ICGx5 has the input of ICGx1 and drives 24 registers with 55 ps of slew
# at SS. Clones take the gate's enable and test enable.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set leaf_span [ord::microns_to_dbu 40]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set net [[$gate findITerm GCLK] getNet]
    set items [lmap iterm [clock_loads $net] {concat [iterm_xy $iterm] [list $iterm]}]
    set index 0
    foreach group [bisect $items 24 $leaf_span] {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            set output [odb::dbNet_create $block "[$net getName]_clone$index"]
            $output setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$target findITerm GCLK] connect $output
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr clones
        }
        $target setLocation {*}[centroid $group]
        $target setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] sized to ICGx5, $clones clones"

# Leaves of the ungated registers and of the SRAMs
set clock [$block findNet clk]
$clock setSigType CLOCK
set registers {}
set srams {}
set gate_clocks {}
foreach iterm [clock_loads $clock] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gate_clocks $iterm
    } elseif {[$master isBlock]} {
        lappend srams $iterm
    } else {
        lappend registers $iterm
    }
}
set leaves [buffer_groups $registers 28 BUFx12_ASAP7_75t_L clk_leaf $leaf_span]
foreach iterm $srams {
    lappend leaves {*}[buffer_groups [list $iterm] 1 BUFx8_ASAP7_75t_L clk_sram]
}

# Mids and branches
set mids [buffer_groups [concat $gate_clocks $leaves] 12 BUFx16f_ASAP7_75t_L clk_mid]
set branches [buffer_groups $mids 8 BUFx24_ASAP7_75t_L clk_branch]

# Root in the strip above the SRAMs
# The SRAMs block M1 to M4 and M5 runs north to south, so every east-west
# clock wire crosses in the strip. With the root at the centre of the
# branches, global routing took the root net around the SRAMs, and the far
# branches came 125 ps after the near ones. The clock pin faces the strip,
# and the top's tap drives the root net without a port buffer: against the
# pin at the edge's middle and a BUFx12 at the strip's east end, that took
# 34 ps at SS and 21 ps at FF off the mean insertion (run s21).
set sram_top 0
foreach inst [macros] {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set strip_y [ord::dbu_to_microns [expr {($sram_top + [[$block getCoreArea] yMax]) / 2}]]
set items [lmap iterm $branches {concat [iterm_xy $iterm] [list $iterm]}]
lassign [centroid $items] root_x
set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L \
    -load_pins [lmap iterm $branches {sta::find_pin [$iterm getName]}] \
    -location [list [ord::dbu_to_microns $root_x] $strip_y] -buffer_name clk_root -net_name clk_root_net]
[[[sta::sta_to_db_inst $root] findITerm Y] getNet] setSigType CLOCK
puts "clock tree: [llength $leaves] leaves, [llength $mids] mids, [llength $branches] branches"

detailed_placement
estimate_parasitics -placement

# Timing with the built tree
read_built_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
report_corners cts_tree

# Hold chains at the inputs
# The budgets let the spine and cluster inputs arrive 110 ps before the
# slice's mean clock at FF (plan, section "Budgets"), and their port
# registers clock after the mean, so a port register needs more than
# that of delay at FF. The resizer's hold repair put at most one
# delay cell at a port and stalled at -162 ps (run s8, first tries), so
# each input gets a chain of buffers, and each load of the input that has
# a negative hold slack at FF taps the chain after as many cells as that
# slack and 15 ps more need. Loads with room keep the input's own net: in
# run s8 the whole chain of spn_rst_n (21 cells, 410 ps at SS) also sat
# ahead of the table's clock-gate enables, which only the path to
# spn_rst_n_q needed. The chain cell is the SLVT BUFx2, whose delay grows
# least from FF to SS: 8.6 ps at FF and 17.7 ps at SS, where BUFx2 in RVT
# gave 11.5 and 28.7 ps and the HB4xp67 delay cell 38 and 125 ps, which
# broke setup by 359 ps. The chain cells are marked do-not-touch: without
# that, setup repair took 163 of 632 cells out again.
set hold_cell BUFx2_ASAP7_75t_SL
set hold_step 8.5
set block [ord::get_db_block]

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The input's net after its port buffer, if it has one
proc input_net {bterm} {
    set net [$bterm getNet]
    set loads [input_loads $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

# The slacks are read first, in one timing update; inserting and reading
# in turn took over four minutes without finishing.
set chains {}
set tapped_loads 0
foreach port [get_ports -filter "direction == input" {spn_* clu_*}] {
    set name [get_full_name $port]
    set net [input_net [$block findBTerm $name]]
    set taps {}
    foreach iterm [input_loads $net] {
        set pin [sta::find_pin [$iterm getName]]
        set paths [find_timing_paths -from $port -through $pin -path_delay min -scenes ff -group_path_count 1]
        if {![llength $paths]} {
            continue
        }
        # The property is in the SDC's unit, ps.
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
            set count [expr {int(ceil((15.0 - $slack) / $hold_step))}]
            if {$count > 30} {
                error "hold chain of $count cells at [$iterm getName] for a slack of $slack ps"
            }
            lappend taps $iterm $count
        }
    }
    if {[llength $taps]} {
        lappend chains $name $net $taps
        incr tapped_loads [expr {[llength $taps] / 2}]
    }
}
puts "hold chains: [expr {[llength $chains] / 3}] inputs, $tapped_loads loads with negative hold slack at FF"

# The chains are built in the database: insert_buffer took minutes a cell
# here.
set hold_master [[ord::get_db] findMaster $hold_cell]
set chained 0
set chain_cells 0
set chain_insts {}
foreach {name net taps} $chains {
    set length 0
    foreach {iterm count} $taps {
        set length [expr {max($length, $count)}]
    }
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set tag [string map {[ _ ] {}} $name]
    set outputs {}
    set driver_net $net
    for {set i 0} {$i < $length} {incr i} {
        set inst [odb::dbInst_create $block $hold_master "hold_chain_${tag}_$i"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend chain_insts $inst
        set output [odb::dbNet_create $block "hold_chain_${tag}_${i}_net"]
        [$inst findITerm A] connect $driver_net
        [$inst findITerm Y] connect $output
        lappend outputs $output
        set driver_net $output
    }
    foreach {iterm count} $taps {
        $iterm disconnect
        $iterm connect [lindex $outputs [expr {$count - 1}]]
    }
    incr chained
    incr chain_cells $length
}
global_connect
foreach inst $chain_insts {
    $inst setDoNotTouch true
}
puts "hold chains: $chain_cells $hold_cell cells at $chained inputs"
detailed_placement
estimate_parasitics -placement

# Repair at both corners
# The hold margin covers the gap between placement estimates and the
# extracted wires, and the setup margin the loss to routing.
repair_timing -setup -setup_margin 20 -verbose
repair_hold 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supplies
check_macros
estimate_parasitics -placement
check_constraints cts
report_clock_tree cts
report_corners cts
write_stage 7_cts
