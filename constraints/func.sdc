# -----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of the sge block
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period  1176
set ring_period  10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds test_mode low, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# Tile stream in
set_input_delay  {*}$core_reference -min 0   [get_ports {tile_tdata[*] tile_tvalid tile_tlast}]
set_input_delay  {*}$core_reference -max 530 [get_ports {tile_tdata[*] tile_tvalid tile_tlast}]
set_output_delay {*}$core_reference -min 0   [get_ports tile_tready]
set_output_delay {*}$core_reference -max 530 [get_ports tile_tready]

# Descriptors
set_input_delay  {*}$core_reference -min 0   [get_ports {desc_data[*] desc_valid}]
set_input_delay  {*}$core_reference -max 590 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$core_reference -min 0   [get_ports desc_ready]
set_output_delay {*}$core_reference -max 590 [get_ports desc_ready]

# Result stream out
set_input_delay  {*}$core_reference -min 0   [get_ports res_tready]
set_input_delay  {*}$core_reference -max 470 [get_ports res_tready]
set_output_delay {*}$core_reference -min 0   [get_ports {res_tdata[*] res_tuser[*] res_tvalid res_tlast}]
set_output_delay {*}$core_reference -max 470 [get_ports {res_tdata[*] res_tuser[*] res_tvalid res_tlast}]

# -----------------------------------------------------------------------------
# Ring clock interface
# -----------------------------------------------------------------------------
set ring_reference [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_reference -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_reference -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_reference -min 0    [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]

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

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# The scan ports are static in functional use; the func limits hold them to
# half of their own clock's period, which the delays below take in full (an
# external source or sink may use the other half). Chains 0 to 14 are clocked
# by clk and chain 15 by ring_clk.
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
set core_scan_outs [string map {scan_in scan_out} $core_chains]
set_input_delay  {*}$core_reference -min 0                         [get_ports $core_chains]
set_input_delay  {*}$core_reference -max [expr {$core_period / 2}] [get_ports $core_chains]
set_input_delay  {*}$ring_reference -min 0                         [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_reference -max [expr {$ring_period / 2}] [get_ports {scan_in[15]}]
set_output_delay {*}$core_reference -min 0                         [get_ports $core_scan_outs]
set_output_delay {*}$core_reference -max [expr {$core_period / 2}] [get_ports $core_scan_outs]
set_output_delay {*}$ring_reference -min 0                         [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -max [expr {$ring_period / 2}] [get_ports {scan_out[15]}]
