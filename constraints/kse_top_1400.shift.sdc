# MODE
# Test mode: the clock mux feeds the AXI front end from clk, so one clock
# times every register.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its chain input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK EDGES
# Clock edges are held to 80 ps, about a ninth of the core period and inside
# the library's 5 to 320 ps slew range. At SS the scan flop's clock-to-output
# grows by 6 ps from a 40 ps to an 80 ps edge and by 8 ps more at 160 ps, and
# that growth differs from tap to tap, so a slower edge would spend the setup
# uncertainty. The shift mode uses the same tree and keeps the same limit.
set_max_transition -clock_path 80 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_budget [at_mean_arrival core_clk]

# SCAN PORTS
set_input_delay {*}$shift_budget -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_budget -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_budget -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_budget -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set functional_in [get_ports {
    particle_valid particle_data[*]
    force_ready
    s_axi_awaddr[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arvalid
    s_axi_rready
}]
set functional_out [get_ports {
    particle_ready
    force_valid force_data[*]
    axi_phase
    s_axi_awready
    s_axi_wready
    s_axi_bresp[*] s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay {*}$shift_budget -max 4000 $functional_in
set_input_delay {*}$shift_budget -min 0 $functional_in
set_output_delay {*}$shift_budget -max 4000 $functional_out
set_output_delay {*}$shift_budget -min 0 $functional_out

# RESETS
# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers, so the pin-to-first-stage path is bounded rather than timed
# against a clock, and has no hold requirement.
set reset_pins [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk 0 $reset_pins
set_max_delay 714 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
