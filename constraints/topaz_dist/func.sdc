# CLOCK
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Mission mode never shifts, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it carries twice the cell derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# UPDATE PORT
set_input_delay {*}$core -max 550 [get_ports {upd_valid upd_data}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data}]
set_output_delay {*}$core -max 600 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# SLICE PORTS
set_output_delay {*}$core -max 700 [get_ports {sl_valid sl_data sl_bank}]
set_output_delay {*}$core -min 0 [get_ports {sl_valid sl_data sl_bank}]
set_input_delay {*}$core -max 650 [get_ports sl_credit]
set_input_delay {*}$core -min 0 [get_ports sl_credit]

# REGISTER BUS AND RESET
set_input_delay {*}$core -max 650 [get_ports {rb_valid rb_write rb_addr rb_wdata rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rb_valid rb_write rb_addr rb_wdata rst_n}]
set_output_delay {*}$core -max 700 [get_ports {rb_ack rb_rdata}]
set_output_delay {*}$core -min 0 [get_ports {rb_ack rb_rdata}]

# SCAN PORTS
# They run straight to the top's scan pins (250 ps in func), so they take that
# budget plus 100 ps. The first flop of a chain needs a hold delay, which the
# 650 ps of the partition buses left no room for at the slow corner.
set_input_delay {*}$core -max 350 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$core -max 350 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
