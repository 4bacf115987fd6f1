# Lamar-SF top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins are held low in functional use, which also closes the reset bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set reg_ref [at_mean_arrival clk_reg]

# Socket port
set sock_inputs [get_ports {sock_prb_valid sock_prb_data[*] sock_rsp_ready}]
set sock_outputs [get_ports {sock_prb_ready sock_rsp_valid sock_rsp_data[*]}]
set_input_delay {*}$core_ref -max 722 $sock_inputs
set_input_delay {*}$core_ref -min 0 $sock_inputs
set_output_delay {*}$core_ref -max 722 $sock_outputs
set_output_delay {*}$core_ref -min 0 $sock_outputs

# Cluster ports of the eight slices
set cluster_inputs [get_ports -filter "direction == input" clu*]
set cluster_outputs [get_ports -filter "direction == output" clu*]
set_input_delay {*}$core_ref -max 444 $cluster_inputs
set_input_delay {*}$core_ref -min 0 $cluster_inputs
set_output_delay {*}$core_ref -max 444 $cluster_outputs
set_output_delay {*}$core_ref -min 0 $cluster_outputs

# Bit 63 of each multicast probe is spare and bit 62 is the top bit of a
# table index that twelve entries never reach. The slice ties both low, so
# the case analysis states the constant that the slice's view cannot show.
set_case_analysis 0 [get_ports {clu*_prb_data[62] clu*_prb_data[63]}]

# Register port
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_ref -max 5000 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set_output_delay {*}$reg_ref -max 5000 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Scan ports carry nothing in this mode, so they keep only a tenth of the period
# outside and are timed to leave no endpoint open. Chain 5 shifts on clk_reg.
set core_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain != 5} {
        lappend core_chains $chain
    }
}
set scan_core_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set scan_core_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$core_ref -max 111 $scan_core_inputs
set_input_delay {*}$core_ref -min 0 $scan_core_inputs
set_output_delay {*}$core_ref -max 111 $scan_core_outputs
set_output_delay {*}$core_ref -min 0 $scan_core_outputs
set_input_delay {*}$reg_ref -max 111 [get_ports {scan_in[5]}]
set_input_delay {*}$reg_ref -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$reg_ref -max 111 [get_ports {scan_out[5]}]
set_output_delay {*}$reg_ref -min 0 [get_ports {scan_out[5]}]

# Resets
# rst_n and rst_reg_n assert asynchronously into their reset synchronisers, whose
# release is retimed on the local clock. We bound the assertion to one core period
# and drop hold, because no capture edge is related to the pin.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Register-port handshake
# Request and acknowledge cross between clk_reg and clk through two-flop
# synchronisers, and the address and data are held stable for the whole
# handshake. Only the wire and logic delay of each crossing is bounded (one core
# period), and hold is dropped because the two clocks have no phase relation.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
