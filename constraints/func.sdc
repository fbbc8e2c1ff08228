# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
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
# Functional mode: the scan enable is held low, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# RENAME DISPATCH
set dispatch_in [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$core -max 500 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 500 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# LANES
set_input_delay {*}$core -max 600 [get_ports wb_*]
set_input_delay {*}$core -min 0 [get_ports wb_*]
set_output_delay {*}$core -max 550 [get_ports {iss_* opd_*}]
set_output_delay {*}$core -min 0 [get_ports {iss_* opd_*}]

# RETIREMENT
set_input_delay {*}$core -max 450 [get_ports flush_valid]
set_input_delay {*}$core -min 0 [get_ports flush_valid]

# CORE CONTROL AND SCAN
# Chains 0 to 15 shift on clk and chain 16 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_control [concat [get_ports {rst_n scan_en}] [get_ports $core_scan_in]]
set_input_delay {*}$core -max 625 $core_control
set_input_delay {*}$core -min 0 $core_control
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# CONTROL RING
set ring_in [get_ports {ring_rst_n ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 8000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 8000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Scan chain 16
set_input_delay {*}$ring -max 10000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 10000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# RING CROSSING
# clk and ring_clk are asynchronous. Every path between them is a handshake request or
# acknowledge into a sync_2ff, or data that the handshake holds stable until the far side has
# seen the request on two of its own edges. A bound of one clk period lets the held data
# settle a full clk period before the synchronized request can load it.
# Ring to core: the update and capture requests, and the held configuration word.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the acknowledges, and the configuration and counter snapshot.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists from ring_clk to clk: the synchronizers take any edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists from clk to ring_clk: the synchronizers take any edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
