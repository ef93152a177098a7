# -----------------------------------------------------------------------------
# lane_synth.tcl  Quick lane synthesis for stage depth estimates
# -----------------------------------------------------------------------------

yosys -import

set rtl_dir $::env(LANE_RTL_DIR)
set lib_dir $::env(LANE_LIB_DIR)
set out_dir $::env(LANE_SYNTH_DIR)
set vt      $::env(LANE_VT)
set mapping $::env(LANE_ABC)

set combinational_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib]]
set sequential_lib     $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib

# Cells kept out as in the block flow, so flops map to the QN types
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Read and elaborate
read_slang $rtl_dir/sge_leading_zeros.sv $rtl_dir/sge_bf16_multiply.sv \
           $rtl_dir/sge_fp32_add.sv $rtl_dir/sge_lane.sv --top sge_lane
synth -top sge_lane -flatten -noabc

# Register names for the stage reports
yosys rename -wire t:\$_*DFF*

# Technology mapping
set dont_use_options {}
foreach pattern $dont_use {
  lappend dont_use_options -dont_use $pattern
}
set liberty_options {}
foreach lib [concat $combinational_libs [list $sequential_lib]] {
  lappend liberty_options -liberty $lib
}
dfflibmap -liberty $sequential_lib {*}$dont_use_options
opt

# The speed mapping is the block flow's own script, with its driver and load.
if {$mapping eq "speed"} {
  set constraints [open $out_dir/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_${vt}"
  puts $constraints "set_load 3.898"
  close $constraints
  abc -D 1176 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out_dir/abc.constr \
      {*}$liberty_options {*}$dont_use_options
} else {
  abc -D 1176 {*}$liberty_options {*}$dont_use_options
}
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${vt} H -locell TIELOx1_ASAP7_75t_${vt} L

# Netlist and cell report
tee -o $out_dir/cells.txt stat {*}$liberty_options
write_verilog -noattr -noexpr $out_dir/sge_lane.v
