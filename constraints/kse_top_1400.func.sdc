# MODE
# Functional mode: the clock mux takes the divided clock, and every scan flop
# takes its functional input.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name core_clk -period 714 [get_ports clk]

# A generated clock on the divider's own output stops the clock tree builder,
# so axi_clk is defined on the clock buffer after the clock mux.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_mux.u_buf/Y]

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
set core_budget [at_mean_arrival core_clk]
set axi_budget [at_mean_arrival axi_clk]

# PARTICLE PORT
set particle_in [get_ports {particle_valid particle_data[*]}]
set_input_delay {*}$core_budget -max 286 $particle_in
set_input_delay {*}$core_budget -min 0 $particle_in
set_output_delay {*}$core_budget -max 286 [get_ports particle_ready]
set_output_delay {*}$core_budget -min 0 [get_ports particle_ready]

# FORCE PORT
set force_out [get_ports {force_valid force_data[*]}]
set_input_delay {*}$core_budget -max 357 [get_ports force_ready]
set_input_delay {*}$core_budget -min 0 [get_ports force_ready]
set_output_delay {*}$core_budget -max 357 $force_out
set_output_delay {*}$core_budget -min 0 $force_out

# AXI PHASE
set_output_delay {*}$core_budget -max 357 [get_ports axi_phase]
set_output_delay {*}$core_budget -min 0 [get_ports axi_phase]

# AXI4-LITE
set axi_in [get_ports {
    s_axi_awaddr[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arvalid
    s_axi_rready
}]
set axi_out [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bresp[*] s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay {*}$axi_budget -max 643 $axi_in
set_input_delay {*}$axi_budget -min 0 $axi_in
set_output_delay {*}$axi_budget -max 643 $axi_out
set_output_delay {*}$axi_budget -min 0 $axi_out

# RESETS
# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers, so the pin-to-first-stage path is bounded rather than timed
# against a clock, and has no hold requirement.
set reset_pins [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk 0 $reset_pins
set_max_delay 714 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# SCAN PORTS
# The scan inputs reach the first flop of each chain through its scan mux,
# which the functional capture still times, so they keep half the period.
set_input_delay {*}$core_budget -max 357 [get_ports {scan_in[*]}]
set_input_delay {*}$core_budget -min 0 [get_ports {scan_in[*]}]

# The scan outputs carry no function in this mode: the interface defines them
# only in shift, and the shift mode times every chain end at its 4 ns budget.
# They get a delay so that the ports stay constrained, and a false path
# because the last flop of a chain sits inside a tile, whose clock tree is not
# balanced against the top's port registers.
set_output_delay {*}$core_budget -max 357 [get_ports {scan_out[*]}]
set_output_delay {*}$core_budget -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
