# lamar_sf_slice functional mode (ps, fF)

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Both are held low in functional use, which selects the D inputs of the scan
# flops and keeps the reset bypass out of the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each placement's clock offset
# The top's H trunk reaches every slice's clock pin at one time, so that the
# slices' registers land on one offset after the top's registers in all
# eight placements: about 110 to 130 ps at SS and 110 ps at FF on the clock
# tree stage's estimates (run t14; plan, section "Budgets"). The budgets
# state that offset as a window: 60 to 150 ps at SS, at most 110 ps at FF.
# An input launched by a register of the top arrives up to the FF offset
# before this slice's mean, which the minimum input delays state, and at
# least the smaller SS offset before it, which the maximum input delays take
# off the outside budget. The outputs leave up to the larger SS offset
# later, which the maximum output delays add.
set offset_ff 110
set offset_ss_min 60
set offset_ss_max 150

# Spine edge: 40% of the period outside the slice
set spine_inputs [get_ports {spn_rst_n spn_prb_valid spn_prb_data[*] spn_rsp_credit
    spn_reg_valid spn_reg_write spn_reg_addr[*] spn_reg_wdata[*]}]
set spine_outputs [get_ports {spn_prb_credit spn_rsp_valid spn_rsp_data[*]
    spn_reg_done spn_reg_rdata[*]}]
set_input_delay {*}$outside -max [expr {444 - $offset_ss_min}] $spine_inputs
set_input_delay {*}$outside -min [expr {-$offset_ff}] $spine_inputs
set_output_delay {*}$outside -max [expr {444 + $offset_ss_max}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Straps, test and scan ports share the spine edge's first budget. The
# straps are static, and the scan ports carry nothing in this mode.
set strap_inputs [get_ports {slice_id[*] test_mode scan_en scan_in[*]}]
set strap_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 444 $strap_inputs
set_input_delay {*}$outside -min 0 $strap_inputs
set_output_delay {*}$outside -max 444 $strap_outputs
set_output_delay {*}$outside -min 0 $strap_outputs

# Cluster edge: the bank's 444 ps, the top's port buffer and the 4.3 um
# margin wire (34 ps), with the offset as on the spine edge
set cluster_inputs [get_ports {clu_upd_valid clu_upd_data[*] clu_prb_credit
    clu_rsp_valid clu_rsp_data[*]}]
set cluster_outputs [get_ports {clu_upd_ready clu_prb_valid clu_prb_data[*]
    clu_rsp_credit}]
set_input_delay {*}$outside -max [expr {478 - $offset_ss_min}] $cluster_inputs
set_input_delay {*}$outside -min [expr {-$offset_ff}] $cluster_inputs
set_output_delay {*}$outside -max [expr {478 + $offset_ss_max}] $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs
