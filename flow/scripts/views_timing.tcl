# Port slacks of the slice at SS, from its extracted netlist or from its Liberty view

source $::env(VIEWS_FLOW_VARS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# The model stands in a wrapper with the slice's own ports, so the SDC
# finds the same port names on both sides.
if {$::env(VIEWS_SIDE) eq "netlist"} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design lamar_sf_slice
} else {
    read_liberty $::env(VIEWS_LIBERTY)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design lamar_sf_slice_model
}

# Constraints as the top uses the model: a driver on every data input, on
# both sides, and none on the clock, as the model was written. Budgets are
# read before the tree is declared, so that every port delay counts from the
# clock edge and not from a register inside the netlist, which the model
# side does not have.
set ::sdc_session readback
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The SDC's loads count only once the SPEF is read after them.
if {$::env(VIEWS_SIDE) eq "netlist"} {
    read_spef $::env(VIEWS_SPEF)
}

# Worst setup and hold slack of the paths that start at an input or end at
# an output, INF where none does
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {![llength $ends]} {
        return INF
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc port_slacks {} {
    set found {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        dict set found [get_full_name $port] [list [get_property $port direction] \
            [port_slack $port max] [port_slack $port min]]
    }
    return $found
}

# With the SDC's derates, then without them
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]

set channel [open $::env(VIEWS_SLACKS) w]
puts $channel "port\tdirection\tsetup\thold\tsetup_underated\thold_underated"
dict for {name values} $derated {
    lassign $values direction setup hold
    lassign [lrange [dict get $underated $name] 1 2] setup_underated hold_underated
    puts $channel [join [list $name $direction $setup $hold $setup_underated $hold_underated] \t]
}
close $channel
puts "views timing: [dict size $derated] ports written to $::env(VIEWS_SLACKS)"
