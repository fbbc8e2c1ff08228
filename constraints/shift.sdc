# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Shift mode: the scan enable is held high, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE PORTS
# Every port has half the shift period. Chains 0 to 15 shift on clk and chain 16 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [concat \
    [get_ports -filter "direction == input" disp_*] \
    [get_ports {wb_* flush_valid rst_n scan_en}] \
    [get_ports $core_scan_in]]
set core_out [concat [get_ports {disp_ready iss_* opd_*}] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# RING PORTS
set ring_in [get_ports {ring_rst_n ring_in ring_shift ring_capture ring_update scan_in[16]}]
set ring_out [get_ports {ring_out scan_out[16]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RING CROSSING
# clk and ring_clk stay asynchronous in shift mode, since the tester may drive them from
# separate sources. The functional crossing keeps the bound of functional mode: the handshake
# requests and acknowledges pass a sync_2ff, and the data that they qualify is held stable.
# Ring to core: the update and capture requests, and the held configuration word.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the acknowledges, and the configuration and counter snapshot.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists from ring_clk to clk: the synchronizers take any edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists from clk to ring_clk: the synchronizers take any edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
