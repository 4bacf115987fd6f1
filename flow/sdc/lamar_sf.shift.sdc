# Lamar-SF top level, scan shift mode (ps, fF)

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift: scan_en high, test_mode high, and both resets held inactive by the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_reg_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set reg_ref [at_mean_arrival clk_reg]

# Ports on clk_reg: the register port and scan chain 5
set reg_inputs [get_ports -filter "direction == input" {reg_* scan_in[5]}]
set reg_outputs [get_ports -filter "direction == output" {reg_* scan_out[5]}]
set_input_delay {*}$reg_ref -max 4000 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set_output_delay {*}$reg_ref -max 4000 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Every other port on clk
set core_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain != 5} {
        lappend core_chains $chain
    }
}
set core_inputs [concat [get_ports -filter "direction == input" {sock_* clu*}] \
    [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_outputs [concat [get_ports -filter "direction == output" {sock_* clu*}] \
    [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]
set_input_delay {*}$core_ref -max 4000 $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max 4000 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# The slice ties the spare bit and the unused top index bit of each multicast
# probe low, as in functional mode
set_case_analysis 0 [get_ports {clu*_prb_data[62] clu*_prb_data[63]}]

# Register-port handshake
# No chain crosses between the clocks, so the functional crossings carry no
# shift data. They keep the functional bound of one core period, and hold is
# dropped because the two tester clocks are not phase related on the die.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
