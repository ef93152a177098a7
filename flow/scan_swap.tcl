# -----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops to their scan twins
# -----------------------------------------------------------------------------
set block       [ord::get_db_block]
set database    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Plain flops only: the synchronizers' DFFASRHQN flops keep their asynchronous reset.
set swapped  0
set inverted 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge negated drive flavour] } {
    continue
  }
  set twin [$database findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "no scan twin for $master"
  }

  set name   [$instance getName]
  set clock  [[$instance findITerm CLK] getNet]
  set data   [[$instance findITerm D] getNet]
  set output [[$instance findITerm [expr { $negated eq "N" ? "QN" : "Q" }]] getNet]
  odb::dbInst_destroy $instance

  # Every twin has QN only, so a Q flop drives its net through a new inverter.
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm SE]  connect $scan_enable
  if { $negated eq "N" } {
    set chain_net $output
  } else {
    set chain_net [odb::dbNet_create $block ${name}_qn]
    set inverter  [odb::dbInst_create $block [$database findMaster INVx2_ASAP7_75t_${flavour}] ${name}_q]
    [$inverter findITerm A] connect $chain_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  [$scan_flop findITerm QN] connect $chain_net

  # Until the chains are stitched, each scan input takes its own flop's output.
  [$scan_flop findITerm SI] connect $chain_net
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops replaced by scan twins, $inverted with an output inverter"
