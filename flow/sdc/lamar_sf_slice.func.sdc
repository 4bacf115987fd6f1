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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The session that writes the block's timing model leaves the clock driver
# out, because write_timing_model would add its delay to every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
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

# Spine edge: 40% of the period outside the slice
set spine_inputs [get_ports {spn_rst_n spn_prb_valid spn_prb_data[*] spn_rsp_credit
    spn_reg_valid spn_reg_write spn_reg_addr[*] spn_reg_wdata[*]
    slice_id[*] test_mode scan_en scan_in[*]}]
set spine_outputs [get_ports {spn_prb_credit spn_rsp_valid spn_rsp_data[*]
    spn_reg_done spn_reg_rdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 444 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 444 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Cluster edge: 65% of the period outside the slice
set cluster_inputs [get_ports {clu_upd_valid clu_upd_data[*] clu_prb_credit
    clu_rsp_valid clu_rsp_data[*]}]
set cluster_outputs [get_ports {clu_upd_ready clu_prb_valid clu_prb_data[*]
    clu_rsp_credit}]
set_input_delay {*}$outside -max 722 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 722 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs
