# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of the sge block
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set shift_period 10000
set core_period  1176

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds test_mode high, so every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The operand and transpose macros have one typical view for every corner, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set core_inputs  {tile_tdata[*] tile_tvalid tile_tlast desc_data[*] desc_valid res_tready
                  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
set core_outputs {tile_tready desc_ready res_tdata[*] res_tuser[*] res_tvalid res_tlast
                  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}

set_input_delay  {*}$core_reference -min 0    [get_ports $core_inputs]
set_input_delay  {*}$core_reference -max 5000 [get_ports $core_inputs]
set_output_delay {*}$core_reference -min 0    [get_ports $core_outputs]
set_output_delay {*}$core_reference -max 5000 [get_ports $core_outputs]

# -----------------------------------------------------------------------------
# Ring clock ports
# -----------------------------------------------------------------------------
# Chain 15 is the ring clock's chain.
set ring_reference [at_mean_arrival ring_clk]

set ring_inputs  {ring_in_data[*] ring_in_valid scan_in[15]}
set ring_outputs {ring_out_data[*] ring_out_valid scan_out[15]}

set_input_delay  {*}$ring_reference -min 0    [get_ports $ring_inputs]
set_input_delay  {*}$ring_reference -max 5000 [get_ports $ring_inputs]
set_output_delay {*}$ring_reference -min 0    [get_ports $ring_outputs]
set_output_delay {*}$ring_reference -max 5000 [get_ports $ring_outputs]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through a two-stage synchronizer, so their paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset input has no hold requirement, because its release is retimed by the synchronizer.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The clocks are asynchronous and each crossing is a synchronizer or a register held by a handshake, so core to ring is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
# Ring to core is bounded the same way, since the capture side is a synchronizer or a held register.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring has no hold requirement, because the receiving register samples only after the handshake.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
# Ring to core has no hold requirement, because the receiving register samples only after the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
