# Flat timing of lamar_sf with the eight slices in place: one corner and
# one mode a session. Run by OpenSTA (sta -exit); flow/flat.mk sets the
# environment.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST build/lamar_sf/final.v]
set top_spef [setting FLAT_TOP_SPEF build/lamar_sf/final.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST build/lamar_sf_slice/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/lamar_sf_slice/final.spef]
set sdc [setting FLAT_SDC flow/sdc/lamar_sf.$mode.sdc]
set out_dir [setting FLAT_OUT build/flat_timing]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set run $corner.$mode

proc fail {message} {
    puts "FLAT TIMING FAILED ($::run): $message"
    exit 1
}

if {$corner ni {ss ff}} {
    fail "corner $corner: give ss or ff"
}
if {$mode ni {func shift}} {
    fail "mode $mode: give func or shift"
}

# Liberty of the corner
# The kit has a second SIMPLE RVT view at FF, of a later date. The flow
# reads the first one, so the check takes the first of each group too.
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
        if {![llength $views]} {
            fail "no $group $vt [string toupper $corner] Liberty in $lib_dir"
        }
        lappend libs [lindex $views 0]
    }
}
# The SRAM has one view, which serves both corners as in the slice flow
lappend libs $lib_dir/fakeram_256x128.lib

# Inputs
set missing {}
foreach file [concat $libs [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc /opt/signoff/sdc.tcl]] {
    if {![file readable $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing or empty input: [join $missing {, }]"
}
file mkdir $out_dir

# Netlists
# Black boxes are not reported one by one; the link check below lists them.
suppress_msg 1212 198
foreach lib $libs {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design lamar_sf

# Link check
# Every leaf must have a Liberty cell, bar the physical-only cells that the
# final netlists may keep. A slice left as a black box would time nothing.
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell] || [get_property $cell ref_name] ne "lamar_sf_slice" || ![get_property $cell is_hierarchical]} {
        fail "$slice is not a linked instance of lamar_sf_slice"
    }
}
set copies [get_cells -quiet -filter "ref_name == lamar_sf_slice" *]
if {[llength $copies] != [llength $slices]} {
    fail "the top has [llength $copies] copies of lamar_sf_slice, the check knows [llength $slices]"
}
set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[get_property $cell liberty_cell] eq "NULL" &&
        ![regexp {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
        dict incr unlinked [get_property $cell ref_name]
    }
}
if {[dict size $unlinked]} {
    fail "cells without a Liberty view: $unlinked"
}
puts "link: [llength [get_cells -hierarchical *]] instances, [llength $slices] slices"

# Parasitics
# The top's SPEF goes first. A slice's port nets are then added to the
# networks of the top nets they join; a top SPEF read after the slices
# would replace those networks and drop the slice side of every port.
# OpenSTA's with_output_to_variable swallows errors, so the output is
# captured by hand.
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$args: $message"
    }
    return $text
}

set spef_log [open $out_dir/$run.spef.log w]
set spef_messages {}
set reads [list [list read_spef $top_spef]]
foreach slice $slices {
    lappend reads [list read_spef -path $slice $slice_spef]
}
foreach command $reads {
    set text [captured {*}$command]
    puts $spef_log $command
    puts -nonewline $spef_log $text
    lappend spef_messages {*}[regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}
close $spef_log
if {[llength $spef_messages]} {
    fail "[llength $spef_messages] warnings or errors while reading SPEF, the first: [lindex $spef_messages 0]; see $out_dir/$run.spef.log"
}

# Annotation check
# A driver with no load has no net in the SPEF and counts as annotated
# here; every other unannotated or partly annotated driver fails the run.
set annotation [captured report_parasitic_annotation -report_unannotated]
set unannotated {}
set partial {}
set dangling {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        set expected_unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set expected_partial $count
    } elseif {[string trim $line] eq ""} {
        continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "unparsed annotation line: $line"
        }
        set loads 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
        if {$loads} {
            lappend unannotated $name
        } else {
            lappend dangling $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section ne "partial"} {
        fail "unparsed annotation line: $line"
    }
}
if {![info exists expected_unannotated] || ![info exists expected_partial] ||
    [llength $unannotated] + [llength $dangling] != $expected_unannotated ||
    [llength $partial] != $expected_partial} {
    fail "report_parasitic_annotation gave an unexpected report, see $out_dir/$run.annotation.txt"
}
set channel [open $out_dir/$run.annotation.txt w]
puts $channel $annotation
puts $channel "Drivers without a load, not counted: [llength $dangling]"
puts $channel [join $dangling \n]
close $channel
puts "annotation: [llength $unannotated] unannotated, [llength $partial] partly annotated, [llength $dangling] without a load"
if {[llength $unannotated] || [llength $partial]} {
    fail "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers, for example [lindex [concat $unannotated $partial] 0]; see $out_dir/$run.annotation.txt"
}

# Constraints
# clk and clk_reg have no common period; their crossings are bounded by
# set_max_delay alone, so OpenSTA's warning on each path search is noise.
suppress_msg 1010
# With the tree built the SDC sets propagated clocks and takes its port
# budgets from the mean clock arrival at the registers.
#
# The top's port budgets count from the mean clock arrival at the top's own
# registers: sign-off leaves hardened blocks out of that mean. In the flat
# netlist the slices' 42,000 registers would count too and move the mean
# about 200 ps later, which cost the socket input paths 160 ps of setup in
# a first flat run on s9 and t7. They are left out while the SDC takes its
# reference.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    return [lmap pin $found {
        expr {[string match u_slice* [get_full_name $pin]] ? [continue] : $pin}
    }]
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a clock gate unclocked in shift. The
# case is therefore moved from the scan_en port to the scan flops' own SE
# pins, and the gates pass the clock as they do in shift.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
    if {![llength $scan_enables]} {
        fail "shift: no scan flops found"
    }
    set_case_analysis 1 $scan_enables
    puts "shift: scan_en held at the SE pins of [llength $scan_enables] scan flops"
}
# In shift mode scan_en holds the functional inputs of the scan flops
# constant, and the clock gates' SE pins, which lost their case above, are
# held by the same scan_en, so only those pins may be left unconstrained.
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict set gate_enables [get_full_name $cell]/SE 1
}
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -unconstrained_endpoints \
    > $out_dir/$run.check_setup.txt
set problems {}
foreach line [split [read [set channel [open $out_dir/$run.check_setup.txt]]] \n] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] ||
        ($mode eq "shift" && [regexp {^  \S+/D$} $line]) ||
        ($mode eq "shift" && [dict exists $gate_enables [string trim $line]])} {
        continue
    }
    lappend problems $line
}
close $channel
if {[llength $problems]} {
    fail "check_setup: [llength $problems] problems, the first: [string trim [lindex $problems 0]]; see $out_dir/$run.check_setup.txt"
}

# Whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set report_options {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 {*}$report_options \
    > $out_dir/$run.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 {*}$report_options \
    > $out_dir/$run.hold.rpt
report_tns -max -digits 1 > $out_dir/$run.tns.txt

# Slice boundaries
# A path leaves a slice through a leaf pin that one of its output nets reaches
# outside it, and enters through a pin that one of its input nets reaches
# inside. A path from slice to slice counts for both.
set boundary_pins {}
foreach slice $slices {
    set reached {out {} in {}}
    foreach port [get_pins $slice/*] {
        if {[get_full_name $port] eq "$slice/clk"} {
            continue
        }
        set side [expr {[get_property $port direction] eq "output" ? "out" : "in"}]
        set connected [$port connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load] &&
                [string match $slice/* [get_full_name $pin]] == ($side eq "in")} {
                dict lappend reached $side $pin
            }
        }
        $connected finish
    }
    foreach side {out in} {
        if {![llength [dict get $reached $side]]} {
            fail "$slice $side: no load pin on the far side of its port nets"
        }
    }
    dict set boundary_pins $slice $reached
}

proc worst_path {pins delay} {
    return [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
}

# Worst path of each side
# The figures come from one path search through all the pins of a side, not
# from the pin slacks. With CRPR, OpenSTA drops at a pin the arrivals of a
# launch that another launch dominates, and the pins upstream then get their
# required time from the launch that was kept. Where that is the capture
# flop's own Q to D loop, whose CRPR credit is its whole clock path, a slice
# output pin showed up to 45 ps too much hold slack on s9 and t7 at SS, and
# the worst pin was not the pin of the worst path.
set table [open $out_dir/$run.boundary.txt w]
set paths [open $out_dir/$run.boundary.rpt w]
puts $table [format "%-9s %-4s %-5s %9s %9s %9s  %-44s %s" slice side check slack arrival required boundary "startpoint -> endpoint"]
set figures {}
foreach slice $slices {
    foreach side {out in} {
        foreach {check delay} {setup max hold min} {
            set end [worst_path [dict get $boundary_pins $slice $side] $delay]
            if {$end eq ""} {
                dict set figures $slice $side $check ""
                puts $table [format "%-9s %-4s %-5s %9s" $slice $side $check unconstrained]
                continue
            }
            set slack [get_property $end slack]
            dict set figures $slice $side $check $slack
            set points [get_property $end points]
            set inside [lmap point $points {string match $slice/* [get_full_name [get_property $point pin]]}]
            set crossing [expr {$side eq "out" ? "1 0" : "0 1"}]
            set index -1
            for {set i 1} {$i < [llength $inside]} {incr i} {
                if {[lrange $inside $i-1 $i] eq $crossing} {
                    set index [expr {$side eq "out" ? $i - 1 : $i}]
                    break
                }
            }
            if {$index < 0} {
                fail "$slice $side $check: the worst path through its boundary pins does not cross the boundary"
            }
            set point [lindex $points $index]
            puts $table [format "%-9s %-4s %-5s %9.1f %9.1f %9.1f  %-44s %s -> %s" $slice $side $check \
                $slack [get_property $point arrival] [sta::time_sta_ui [$end data_required_time]] \
                [get_full_name [get_property $point pin]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            puts $paths "# $slice $side $check"
            puts $paths [captured sta::report_path_ends $end]
        }
    }
}
close $table
close $paths

# Boundary check
# Without CRPR no arrival is dropped and every pin slack is exact. The worst
# pin slack of a side must then equal the worst path searched through its
# pins, and the figure with CRPR may not be below that path, since the credit
# only adds slack. The whole-design figures above keep CRPR.
set sta_crpr_enabled 0
set tolerance 0.05
foreach slice $slices {
    foreach side {out in} {
        foreach {check delay} {setup max hold min} {
            set pin_slack ""
            foreach pin [dict get $boundary_pins $slice $side] {
                set slack [get_property $pin slack_$delay]
                if {$slack ne "INF" && ($pin_slack eq "" || $slack < $pin_slack)} {
                    set pin_slack $slack
                    set worst $pin
                }
            }
            set end [worst_path [dict get $boundary_pins $slice $side] $delay]
            set path_slack [expr {$end eq "" ? "" : [get_property $end slack]}]
            set figure [dict get $figures $slice $side $check]
            if {$pin_slack eq "" || $path_slack eq "" || $figure eq ""} {
                if {"$pin_slack$path_slack$figure" ne ""} {
                    fail "$slice $side $check: constrained in only some of the pin slack ('$pin_slack'), the path without CRPR ('$path_slack') and the path with CRPR ('$figure')"
                }
                continue
            }
            if {abs($path_slack - $pin_slack) > $tolerance} {
                fail "$slice $side $check without CRPR: the worst path through the boundary has slack $path_slack, the worst pin [get_full_name $worst] $pin_slack"
            }
            if {$figure < $path_slack - $tolerance} {
                fail "$slice $side $check: slack $figure with CRPR, below the $path_slack of the worst path without"
            }
        }
    }
}

# Clock landing
# Each slice's earliest, latest and mean register arrival against the mean
# arrival at the top's own registers, for scripts/check_landing.py. We take
# the latencies as the port budgets do, midway between early and late, with
# no clock gate or SRAM among the sinks.
set latencies [::clock_arrival::latencies {fakeram_256x128}]
if {![dict exists $latencies clk]} {
    fail "landing: clk reaches no register with a propagated clock"
}
set top_times {}
set slice_times {}
dict for {pin corners} [dict get $latencies clk] {
    if {[dict size $corners] != 1} {
        fail "landing: [get_full_name $pin] has [dict size $corners] corners, expected 1"
    }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
        dict lappend slice_times $slice $time
    } else {
        lappend top_times $time
    }
}
if {![llength $top_times] || [dict size $slice_times] != [llength $slices]} {
    fail "landing: [llength $top_times] top registers and [dict size $slice_times] slices with a clock arrival"
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
set channel [open $out_dir/$run.landing.txt w]
puts $channel [format "%s %s: top registers %d, mean arrival %.1f ps" \
    $corner $mode [llength $top_times] $top_mean]
set landing_low ""
set landing_high ""
foreach slice $slices {
    set times [dict get $slice_times $slice]
    set low [expr {[tcl::mathfunc::min {*}$times] - $top_mean}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $top_mean}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $top_mean}]
    puts $channel [format "%-9s %5d registers, from the top's mean: earliest %+7.1f latest %+7.1f mean %+7.1f ps" \
        $slice [llength $times] $low $high $mean]
    if {$landing_low eq "" || $low < $landing_low} {
        set landing_low $low
    }
    if {$landing_high eq "" || $high > $landing_high} {
        set landing_high $high
    }
}
close $channel
puts [format "landing: slices' registers %+.1f to %+.1f ps from the top's mean %.1f ps" \
    $landing_low $landing_high $top_mean]

# Summary
set misses {}
if {$setup_wns < 0} {
    lappend misses "setup WNS [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
    lappend misses "hold WNS [format %.1f $hold_wns] ps"
}
set worst_boundary {setup {} hold {}}
foreach slice $slices {
    foreach side {out in} {
        dict for {check slack} [dict get $figures $slice $side] {
            if {$slack ne "" && ([dict get $worst_boundary $check] eq "" || $slack < [dict get $worst_boundary $check])} {
                dict set worst_boundary $check $slack
            }
        }
    }
}
set boundary [dict map {check slack} $worst_boundary {
    expr {$slack eq "" ? "none" : [format %.1f $slack]}
}]
set line [format "%-2s %-5s setup_wns %9.1f setup_tns %11.1f hold_wns %9.1f hold_tns %11.1f boundary_setup %9s boundary_hold %9s landing %+.1f/%+.1f %s" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns \
    [dict get $boundary setup] [dict get $boundary hold] $landing_low $landing_high [expr {[llength $misses] ? "MISS" : "MET"}]]
set channel [open $out_dir/$run.summary w]
puts $channel $line
close $channel
puts $line
if {[llength $misses]} {
    puts "FLAT TIMING MISS ($run): [join $misses {, }]; see $out_dir/$run.setup.rpt and $out_dir/$run.hold.rpt"
    exit 1
}
