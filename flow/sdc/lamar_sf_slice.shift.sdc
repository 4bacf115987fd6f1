# lamar_sf_slice scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Shift holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# write_timing_model adds a port's driving cell delay to every arc that it
# writes from that port: the clock's to every arc, a data input's to that
# input's setup and hold. The top drives the block with its own cells, so
# the session that writes the model sets no driver at all (sdc_session
# model). The model's read-back drives the data inputs on both of its
# sides, as the top does, and leaves the clock ideal, as the model was
# written (sdc_session readback). The flow and sign-off drive every input.
if {![info exists ::sdc_session]} {
    set ::sdc_session signoff
}
if {$::sdc_session ni {signoff flow model readback}} {
    error "sdc_session is $::sdc_session, expected signoff, flow, model or readback"
}
if {$::sdc_session ne "model"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
# The top's row tap, a BUFx24 in SLVT, drives the clock pin and with it
# the root net, so the flow builds and times the tree with that cell.
# Sign-off drives the pin with the specification's BUFx4.
if {$::sdc_session eq "signoff"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
if {$::sdc_session eq "flow"} {
    set_driving_cell -lib_cell BUFx24_ASAP7_75t_SL -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets: 4 ns on every port at the 10 ns shift clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
