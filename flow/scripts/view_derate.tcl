# On-chip variation in the input checks of a written timing model
#
# write_timing_model sets the SDC's timing derates aside while it times the
# model (OpenSTA, MakeTimingModel: saveSdc moves the derating factors), so
# each input's setup and hold constraint is the plain difference of the
# data path and the capture clock path. The block's own timing and the flat
# timing derate both paths (0.95 early, 1.05 late; 0.90 and 1.10 on the
# SRAM), so a check through a long path inside the block is looser in the
# model than in either. Run t12 showed it: clu_upd_data[45] of slices 6 and
# 7 met hold at FF by 19.0 ps at the top on the views and missed it by
# 0.4 ps in flat timing, through a 19-cell hold chain (195 ps) and a gated
# clock leaf (167 ps); the view's hold constraint was -42.3 ps, the derated
# one about -24 ps.
#
# derate_model_checks times each data input once more as the model does,
# launched at 0 ps and measured against the capture clock's own latency
# (target_clk_delay) and the check's library margin, first without the
# derates, which must give the model's own values, and then with them. The
# derated values replace the model's scalar setup_rising and hold_rising
# constraints in the written Liberty. The model's clock-to-output arcs are
# left as written: they carry the slowest path without derate for both
# checks, and flat timing is the check that covers them.
#
# It fails on a model value that it cannot reproduce within the tolerance,
# on an input with a check in one of the two and not in the other, and on
# a constraint in the Liberty that it does not parse.

namespace eval view_derate {
    variable tolerance 0.5
}

# Worst model margin from one input and one input edge, or {} with no check.
# setup: data - clock + margin; hold: clock - data + margin (ps).
proc view_derate::margin {port rf min_max} {
    set from [expr {$rf eq "rise" ? "-rise_from" : "-fall_from"}]
    set ends [find_timing_paths $from $port -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        if {![$end is_check]} {
            continue
        }
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] \
            - [sta::time_sta_ui [$end source_clk_latency]]}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {$min_max eq "max"} {
            set value [expr {$data - $clock + $check}]
        } else {
            set value [expr {$clock - $data + $check}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Margins of every data input: dict port -> {setup|hold} -> {rise|fall} -> ps
proc view_derate::margins {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {check min_max} {setup max hold min} {
            foreach rf {rise fall} {
                set value [margin $port $rf $min_max]
                if {$value ne ""} {
                    dict set found $name $check $rf $value
                }
            }
        }
    }
    return $found
}

# Scalar setup_rising and hold_rising values of a Liberty's lines, with the
# line numbers: dict port -> check -> rf -> {line value}
proc view_derate::read_lib {lines} {
    set found {}
    set pin ""
    set check ""
    set rf ""
    set number -1
    foreach line $lines {
        incr number
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set check ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            set check [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
            if {$check eq "" && [string match *_rising $type] || [string match *_falling $type]} {
                error "view_derate: $pin has a $type check, which the correction does not handle"
            }
        } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf template]} {
            if {$check ne "" && $template ne "scalar"} {
                error "view_derate: $pin $check $rf constraint is a $template table"
            }
        } elseif {$check ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> value]} {
            if {![string is double -strict $value]} {
                error "view_derate: $pin $check $rf value '$value' is not a number"
            }
            if {[dict exists $found $pin $check $rf]} {
                error "view_derate: $pin has two $check $rf values"
            }
            dict set found $pin $check $rf [list $number $value]
        }
    }
    return $found
}

proc derate_model_checks {lib_file} {
    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set model [view_derate::read_lib $lines]

    # Every data input launched at 0 ps on the clock's edge, as the model
    # launches them
    set inputs [all_inputs -no_clocks]
    unset_input_delay $inputs
    set_input_delay 0 -clock [get_clocks clk] $inputs

    set derated [view_derate::margins]
    # Without derates the model's own values must come back
    unset_timing_derate
    set plain [view_derate::margins]

    set ports [lsort -unique [concat [dict keys $model] [dict keys $plain]]]
    set worst_gap 0
    set worst_port ""
    set count 0
    foreach port $ports {
        foreach check {setup hold} {
            foreach rf {rise fall} {
                set in_model [dict exists $model $port $check $rf]
                set in_plain [dict exists $plain $port $check $rf]
                if {$in_model != $in_plain} {
                    error "view_derate: $port $check $rf is in [expr {$in_model ? "the model only" : "the timing only"}]"
                }
                if {!$in_model} {
                    continue
                }
                lassign [dict get $model $port $check $rf] number a
                set b [dict get $plain $port $check $rf]
                if {abs($a - $b) > $::view_derate::tolerance} {
                    error [format "view_derate: %s %s %s: model %.3f ps, timing without derates %.3f ps" \
                        $port $check $rf $a $b]
                }
                set d [dict get $derated $port $check $rf]
                if {$d - $a > $worst_gap} {
                    set worst_gap [expr {$d - $a}]
                    set worst_port "$port $check $rf"
                }
                set line [lindex $lines $number]
                regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail
                lset lines $number [format "%s%.5f%s" $head $d $tail]
                incr count
            }
        }
    }
    if {!$count} {
        error "view_derate: no setup or hold constraint in $lib_file"
    }
    puts [format "view_derate: %d constraints reproduced within %.1f ps without derates; the derates tighten them by up to %.1f ps (%s)" \
        $count $::view_derate::tolerance $worst_gap $worst_port]
    set channel [open $lib_file w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}
