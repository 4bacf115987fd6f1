# Top clock tree and timing repair at both corners
source flow/scripts/top_corners.tcl

load_stage 6_place
read_sdc flow/sdc/lamar_sf.func.sdc
set socket_registers [socket_registers]

# Trunk and leaves are estimated on M5, whose resistance is about a third of
# the platform's clock wire estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Groups of at most size items {x y payload}, split at the median of the
# longer side
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [bisect [lrange $sorted $half end] $size]]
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

# A buffer of cell at x y (dbu) driving the given input iterms. Returns the
# buffer's odb instance.
proc drive {iterms cell name x y} {
    set loads [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return $inst
}

# One buffer for each group of at most size loads, at the group's centroid.
# Returns the new buffers.
proc buffer_groups {iterms size cell name} {
    set items [lmap iterm $iterms {concat [iterm_xy $iterm] [list $iterm]}]
    set buffers {}
    foreach group [bisect $items $size] {
        lappend buffers [drive [lmap item $group {lindex $item 2}] $cell $name {*}[centroid $group]]
    }
    return $buffers
}

# Repeaters every 140 um at most ahead of inst, back toward a driver at
# x y. Returns the first of them, or inst itself.
proc reach {inst x y name} {
    lassign [iterm_xy [$inst findITerm A]] x0 y0
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
    set segments [expr {int(ceil($length / (140.0 * $::dbu)))}]
    set head $inst
    for {set i 1} {$i < $segments} {incr i} {
        set head [drive [list [$head findITerm A]] $::trunk_cell $name \
            [expr {$x0 + ($x - $x0) * $i / $segments}] [expr {$y0 + ($y - $y0) * $i / $segments}]]
    }
    return $head
}

proc inputs {insts} {
    return [lmap inst $insts {$inst findITerm A}]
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

# Spine geometry
set spine_x0 {}
set spine_x1 {}
foreach row [$block getRows] {
    if {[string match spine_* [$row getName]]} {
        lappend spine_x0 [[$row getBBox] xMin]
        lappend spine_x1 [[$row getBBox] xMax]
    }
}
set spine_x0 [tcl::mathfunc::max {*}$spine_x0]
set spine_x1 [tcl::mathfunc::min {*}$spine_x1]
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]

# Sinks of the core clock
set clock [$block findNet clk]
$clock setSigType CLOCK
set socket {}
set margin {}
set spine {}
set slice_pins {}
foreach iterm [clock_loads $clock] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend slice_pins $iterm
    } elseif {[$inst getName] in $socket_registers} {
        lappend socket $iterm
    } elseif {[lindex [iterm_xy $iterm] 0] < $spine_x0 || [lindex [iterm_xy $iterm] 0] > $spine_x1} {
        if {![regexp {^g_cluster_gate\\\[(\d+)\\\]} [$inst getName] -> number]} {
            error "[$inst getName] lies outside the spine and is no cluster gate flop"
        }
        dict lappend margin $number $iterm
    } else {
        lappend spine $iterm
    }
}
puts "clock sinks: [llength $spine] spine registers, [llength $socket] socket port registers,\
    [llength [concat {*}[dict values $margin]]] cluster gate synchronisers,\
    [llength $slice_pins] slices"

# Spine tree
# The top's registers, the socket port registers among them, hang on one
# binary tree down the middle of the spine: eight bands of leaves, their
# drivers paired up to a root at the spine's middle, so that every band
# sees the same wire and stages. The tree is SLVT, which takes about 15%
# off each stage.
set trunk_cell BUFx24_ASAP7_75t_SL
set leaf_cell BUFx12_ASAP7_75t_SL
set groups {}
set group_of {}
proc add_group {name driver iterms} {
    foreach iterm $iterms {
        dict set ::group_of [[$iterm getInst] getName] $name
    }
    dict set ::groups $name head $driver
}

# Bands of equal height. Socket port registers take leaves of their own,
# which join the socket region's group.
set band_count 8
set socket_group [lindex [[$block findRegion socket_port] getGroups] 0]
set ys [lmap iterm [concat $spine $socket] {lindex [iterm_xy $iterm] 1}]
set low [tcl::mathfunc::min {*}$ys]
set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
set members {}
foreach iterm [concat $spine $socket] {
    dict lappend members [expr {int(([lindex [iterm_xy $iterm] 1] - $low) * $band_count / $height)}] $iterm
}
set level {}
set leaf_count 0
set socket_leaves {}
set socket_iterms {}
for {set band 0} {$band < $band_count} {incr band} {
    set own {}
    set ports {}
    foreach iterm [dict get $members $band] {
        if {[[$iterm getInst] getName] in $socket_registers} {
            lappend ports $iterm
        } else {
            lappend own $iterm
        }
    }
    if {![llength $own]} {
        error "band $band holds only socket port registers"
    }
    set leaves [buffer_groups $own 40 $leaf_cell clk_leaf]
    if {[llength $ports]} {
        set leaves_of_ports [buffer_groups $ports 40 $leaf_cell clk_socket_leaf]
        foreach leaf $leaves_of_ports {
            $socket_group addInst $leaf
        }
        lappend socket_leaves {*}$leaves_of_ports
        lappend socket_iterms {*}$ports
    }
    incr leaf_count [expr {[llength $leaves] + [llength $ports]}]
    set driver [lindex [buffer_groups [inputs $leaves] 1000 $trunk_cell clk_band] 0]
    add_group band$band $driver $own
    lappend level $driver
}

# Pairs of neighbouring bands up to the root
set nodes {}
while {[llength $level] > 1} {
    set next {}
    foreach {first second} $level {
        lassign [iterm_xy [$first findITerm A]] x0 y0
        lassign [iterm_xy [$second findITerm A]] x1 y1
        lappend next [drive [inputs [list $first $second]] $trunk_cell clk_spine $spine_x [expr {($y0 + $y1) / 2}]]
    }
    lappend nodes $next
    set level $next
}
set spine_root [lindex $level 0]

# Cluster gate synchronisers
# Each pair sits in the outer margin beside its slice. It gets a leaf there,
# driven across the slice on M6 and M7 by a driver at the spine's edge,
# which hangs two levels above the band drivers: one level above, the long
# wire left them 30 to 40 ps behind the bands.
set quarters [lindex $nodes 1]
dict for {number iterms} $margin {
    set leaf [buffer_groups $iterms 28 $leaf_cell clk_gate_leaf]
    lassign [iterm_xy [$leaf findITerm A]] x y
    set edge [expr {$x < $spine_x ? $spine_x0 + 2 * $dbu : $spine_x1 - 2 * $dbu}]
    set driver [drive [list [$leaf findITerm A]] $trunk_cell clk_gate $edge $y]
    add_group gate$number $driver $iterms
    set nearest [lindex $quarters 0]
    foreach node $quarters {
        if {abs([lindex [iterm_xy [$node findITerm A]] 1] - $y) < abs([lindex [iterm_xy [$nearest findITerm A]] 1] - $y)} {
            set nearest $node
        }
    }
    set net [[$nearest findITerm Y] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
}

# Slice trunk
# A chain of its own down the middle of the spine, one node level with
# each row of slice pins, so that each slice is reached as early as the
# wire allows. Each node drives only the next one and a tap for its row:
# with the pins hung on the nodes, each 119 um step took 85 ps at SS
# instead of about 60. A placement-level view's clock pin stands for the
# slice's whole clock net, about 1 pF, and gets a driver of its own; a
# routed slice's pin is one buffer's input and hangs on the tap.
set channel [open $env(SLICE_LIB)]
set text [read $channel]
close $channel
if {![regexp {pin\("clk"\)\s*\{[^\}]*?capacitance : ([0-9.]+)} $text -> pin_load]} {
    error "no capacitance on clk in $env(SLICE_LIB)"
}
puts "slice clock pin: $pin_load fF"

set rows {}
foreach iterm $slice_pins {
    dict lappend rows [lindex [iterm_xy $iterm] 1] $iterm
}
set row_ys [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_ys] != 4} {
    error "slice clock pins on [llength $row_ys] rows, not 4"
}
set slice_taps {}
foreach y $row_ys {
    set loads {}
    foreach iterm [dict get $rows $y] {
        if {$pin_load > 100} {
            set iterm [[drive [list $iterm] $trunk_cell clk_slice {*}[iterm_xy $iterm]] findITerm A]
        }
        lappend loads $iterm
    }
    dict set slice_taps $y [drive $loads $trunk_cell clk_slice_tap $spine_x $y]
}
# Slice trunk
# An H trunk: a centre buffer midway between rows 1 and 2 drives two halves,
# each midway between its two rows, so that every row's tap sees one wire
# length and no row needs delay stages (run t14).
lassign [lsort -integer $row_ys] y0 y1 y2 y3
set south [drive [inputs [list [dict get $slice_taps $y0] [dict get $slice_taps $y1]]] $trunk_cell clk_slice_half $spine_x [expr {($y0 + $y1) / 2}]]
set north [drive [inputs [list [dict get $slice_taps $y2] [dict get $slice_taps $y3]]] $trunk_cell clk_slice_half $spine_x [expr {($y2 + $y3) / 2}]]
set centre [drive [inputs [list $south $north]] $trunk_cell clk_slice_centre $spine_x [expr {($y1 + $y2) / 2}]]

# From the pin: the slice trunk, and repeaters down to the spine's root
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {[$pin_box yMin] - 4 * $dbu}]
set head [reach $spine_root $spine_x $port_y clk_spine_repeater]
set slice_head [reach $centre $spine_x $port_y clk_slice_repeater]
drive [concat [inputs $slice_head] [inputs $head]] $trunk_cell clk_port $spine_x $port_y

# Socket port registers
# Their leaves hang on a head of their own. On the band drivers they came
# at 343.2 ps mean and 349.5 ps at most at SS (run t5), against the limit
# of 350 ps, which left no room for an ECO.
set socket_items [lmap leaf $socket_leaves {concat [iterm_xy [$leaf findITerm A]] [list $leaf]}]
set socket_head [drive [inputs $socket_leaves] $trunk_cell clk_socket {*}[centroid $socket_items]]
$socket_group addInst $socket_head
add_group socket $socket_head $socket_iterms

# The socket head hangs on the spine's tree node nearest to it, one level
# below the root, so that most of its insertion is the spine's own trunk.
# On a driver of its own at the clock pin (run t7), ten BUFx4 delay stages
# made most of it: their delay grew 1.70 times from FF to SS against the
# trunk's 1.40, so a target met at SS left the registers 69 ps before the
# spine's mean at FF, against a window of 55.5 ps.
lassign [iterm_xy [$socket_head findITerm A]] socket_x socket_y
set socket_node [lindex $quarters 0]
foreach node $quarters {
    if {abs([lindex [iterm_xy [$node findITerm A]] 1] - $socket_y) <
        abs([lindex [iterm_xy [$socket_node findITerm A]] 1] - $socket_y)} {
        set socket_node $node
    }
}
set net [[$socket_node findITerm Y] getNet]
[$socket_head findITerm A] disconnect
[$socket_head findITerm A] connect $net
puts "socket head at [ord::dbu_to_microns $socket_x] [ord::dbu_to_microns $socket_y] um on [$socket_node getName]"

# Register clock: leaves and a root
set reg_clock [$block findNet clk_reg]
$reg_clock setSigType CLOCK
set reg_leaves [buffer_groups [clock_loads $reg_clock] 28 BUFx12_ASAP7_75t_L clk_reg_leaf]
buffer_groups [inputs $reg_leaves] 1000 BUFx12_ASAP7_75t_L clk_reg_root
puts "clock tree: [dict size $groups] groups, $leaf_count spine leaves,\
    [llength $socket_leaves] of them socket leaves, [llength $reg_leaves] register clock leaves"

# Mean and earliest clock arrival at each group's registers, by corner.
# Each round is measured on a legal placement: a chain legalized only
# afterwards spread out and came 110 ps later than measured.
proc group_arrivals {} {
    legalize
    estimate_parasitics -placement
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies lamar_sf_slice] clk] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $::group_of $name]} {
            set group [dict get $::group_of $name]
            dict for {corner time} $corners {
                dict lappend times [list $group $corner] [sta::time_sta_ui $time]
            }
        }
    }
    set means {}
    dict for {key values} $times {
        lassign $key group corner
        dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $group ${corner}_min [tcl::mathfunc::min {*}$values]
    }
    return $means
}

# Adds count delay stages ahead of the group's head and returns the first
proc delay_stages {head count} {
    lassign [iterm_xy [$head findITerm A]] x y
    set group [$head getGroup]
    for {set i 0} {$i < $count} {incr i} {
        set head [drive [list [$head findITerm A]] BUFx4_ASAP7_75t_L clk_delay $x $y]
        if {$group ne "NULL"} {
            $group addInst $head
        }
    }
    return $head
}

# Mean clock arrival at each row's slice clock pins, by corner
proc slice_row_arrivals {} {
    set means {}
    dict for {y iterms} $::rows {
        foreach corner {ss ff} {
            set values {}
            foreach iterm $iterms {
                set pin [sta::find_pin [$iterm getName]]
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                lappend values [sta::time_sta_ui [dict get $arrival clk $corner]]
            }
            dict set means $y $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

# Balance
# A BUFx4 stage adds about 26 ps at SS, and a group stops at 4 stages,
# since more would spread the corners apart. The slice rows take no delay
# stage: the trunk's taps give every row one wire length.
#
# The socket port registers are balanced first, to 325 ps at SS, 25 ps
# under their limit. The spine is then brought toward the slices' latest
# registers (pin arrival plus the view's latency), but at most 15 ps after
# the earliest socket port register. From this stage to the final database
# of release run r5 that gap grew by about 23 ps (the spine's mean by 28 ps,
# the earliest socket register by 5 ps), and sign-off holds it within 55 ps.
# The socket inputs' setup also loses what the mean gains on their
# registers: release run r8's worst top path had 9.9 ps at a gap of 35.5 ps.
set_propagated_clock [all_clocks]
set stages {}
set most 4
set socket_target 325.0
set socket_lead 15.0
set most_socket 4

proc add_stages {group gap limit} {
    set done [expr {[dict exists $::stages $group] ? [dict get $::stages $group] : 0}]
    set count [expr {min(int(($gap + 13) / 26.0), $limit - $done)}]
    if {$count <= 0} {
        return 0
    }
    dict set ::groups $group head [delay_stages [dict get $::groups $group head] $count]
    dict incr ::stages $group $count
    return $count
}

for {set round 0} {$round < 4} {incr round} {
    set socket [dict get [group_arrivals] socket]
    puts [format "balance: socket round %d, %.1f/%.1f ps, earliest %.1f ps at ss" $round \
        [dict get $socket ss] [dict get $socket ff] [dict get $socket ss_min]]
    if {![add_stages socket [expr {$socket_target - [dict get $socket ss]}] $most_socket]} {
        break
    }
}

set view_latency [dict get [slice_view_latency] ss]
for {set round 0} {$round < 6} {incr round} {
    set means [group_arrivals]
    set row_means [slice_row_arrivals]
    if {!$round} {
        set latest_band [tcl::mathfunc::max {*}[lmap {group corners} [dict filter $means key band*] {dict get $corners ss}]]
        set latest_row [tcl::mathfunc::max {*}[lmap {y corners} $row_means {dict get $corners ss}]]
        set slice_latest [expr {$latest_row + $view_latency}]
        set socket_earliest [dict get $means socket ss_min]
        set target [tcl::mathfunc::max $latest_band \
            [tcl::mathfunc::min [expr {$slice_latest - 45.0}] [expr {$socket_earliest + $socket_lead}]]]
        puts [format "balance: latest band %.1f ps, earliest socket register %.1f ps, slices' latest registers %.1f ps (pins %.1f + view %.1f), spine target %.1f ps at ss" \
            $latest_band $socket_earliest $slice_latest $latest_row $view_latency $target]
    }
    set lines {}
    set added 0
    dict for {group corners} $means {
        lappend lines [format "%s %.1f/%.1f" $group [dict get $corners ss] [dict get $corners ff]]
        if {$group ne "socket"} {
            incr added [add_stages $group [expr {$target - [dict get $corners ss]}] $most]
        }
    }
    dict for {y corners} $row_means {
        lappend lines [format "slice row at %.1f um %.1f/%.1f" [ord::dbu_to_microns $y] \
            [dict get $corners ss] [dict get $corners ff]]
    }
    puts [format "balance: round %d, target %.1f ps at ss, ss/ff means: %s" $round $target [join $lines ", "]]
    if {!$added} {
        break
    }
}
puts "balance: delay stages $stages"

# The trunk keeps the default wire rule. Run t5 gave its trunk nets twice
# the width and spacing on M4 to M7, and detailed routing then left 1,777
# "Rect Only" markers on those layers after three iterations, where wide
# wires bend; the ECO stage repairs the hold that the extracted trunk costs.

# Timing with the built tree
read_built_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
report_corners cts_tree

# Repair at both corners
# The hold margin covers the gap between placement estimates and the
# extracted wires, and the setup margin the loss to routing.
repair_timing -setup -setup_margin 20 -max_passes 2 -max_iterations 100 -verbose

# The far slices' registers land about 250 ps after the spine's at SS and
# 200 at FF, so the paths into them need long delays. HB4xp67, which the
# flow's list bars with the other weak cells, gives about twice a BUFx2's
# delay for its area and has the same pin shapes. With BUFx2 alone, hold
# repair stopped at the default limit of 20% new buffers.
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells
legalize
optimize_mirroring
check_placement -verbose
global_connect

check_layout
estimate_parasitics -placement
check_constraints cts
report_clock_tree cts
report_corners cts
lassign [clock_figures] spine socket
set socket_mean [sta::time_sta_ui [lindex [dict get $socket ss] 3]]
if {$socket_mean > 350} {
    puts "WARNING: socket port registers at [format %.1f $socket_mean] ps, over the 350 ps limit"
}
write_stage 7_cts
