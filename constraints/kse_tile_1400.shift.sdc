# SHIFT CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CLOCK EDGES
# Clock edges are held to 80 ps, about a ninth of the core period and inside
# the library's 5 to 320 ps slew range. At SS the scan flop's clock-to-output
# grows by 6 ps from a 40 ps to an 80 ps edge and by 8 ps more at 160 ps, and
# that growth differs from tap to tap, so a slower edge would spend the setup
# uncertainty. The shift mode uses the same tree and keeps the same limit.
set_max_transition -clock_path 80 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY CELLS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chain ends
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# data ports, which the tester holds while the chains shift
set_input_delay {*}$outside -max 4000 [get_ports {bcast_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_* rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]
