# cuesta_iq ports, derates and clock crossings, common to every mode

# Drivers and loads
# The timing views for the level above are written without the input
# drivers (block_views), since write_timing_model would count the driver
# into every arc and the level above has its own.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The payload macro has only a typical Liberty view, so its delays take 10%
# both ways and its setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# North: dispatch and credits from rename
set north_inputs [get_ports {dispatch_valid* dispatch_uop* credit_ready}]
set_input_delay {*}$core_clock -max 530 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs

# North: credits and final wakes to rename
set north_outputs [get_ports {credit_count* wake_valid* wake_kind* wake_tag*}]
set_output_delay {*}$core_clock -max 530 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# South: issue ports
set south_outputs [get_ports issue_*]
set_output_delay {*}$core_clock -max 590 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# East: load wakes and cancels
set east_inputs [get_ports load_*]
set_input_delay {*}$core_clock -max 645 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs

# West: configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# West: scan and test, shifted by clk
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -max 2000 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and released through
# reset synchronizers, so they carry no input delay. Each gets a bound of one
# clk period instead, and no hold check. The ring's synchronized reset is
# released once more on clk for the BIST controller, which the ring_clk to
# clk bound below covers.
set_max_delay $clk_period -from [get_ports {rst_n ring_rst_n}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The configuration handshake and the BIST start and status pass through
# two-flop synchronizers, so each direction is bounded to one clk period
# instead of being timed as a synchronous path, and hold does not apply.
set_max_delay $clk_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
