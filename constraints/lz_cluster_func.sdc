create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# test inputs
if {[info exists ::env(SIGNOFF_MODE)]} {
    # only sign-off holds scan off here. The flow leaves both inputs free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is static in each mode (low in func, high in shift), and sign-off holds it by case
    # analysis in both, so no path from it is timed there. Left free here, it fans out across the
    # die into the reset and bypass logic and read -450 ps at the tree stage, which repair cannot
    # mend and which stopped the route stage's start check. Paths from the port are left untimed in
    # the flow only; paths through the logic that it selects stay timed with either value. The
    # cluster bench asserts that test_mode never changes while rst_n is high.
    set_false_path -from [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ingress
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# egress
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -max 380 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# clock crossings
# the apb request, acknowledge and core-in-reset status pass two-flop synchronizers, and the data they qualify is held stable.
# one core period therefore bounds every path between the clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# both resets are asserted at any time and reach only their synchronizers, so one core period bounds them
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan data in this mode
# scan_in and scan_out carry data only while scan_en is 1, and this mode holds it at 0, so their setup is cut here.
# shift mode times both at 10 ns, hold stays, and equivalence with scan_en held at 0 shows that no functional register reads scan_in.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
