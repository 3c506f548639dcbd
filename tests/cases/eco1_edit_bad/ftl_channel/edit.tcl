# A new scan flop beside the arbiter's operation-valid register, clocked and
# enabled as it is, but joined to no scan chain.
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_arbiter.op_valid$*} [$inst getName]]} {
    set register $inst
  }
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] eco1_unchained]
set output [odb::dbNet_create $block eco1_unchained_qn]
[$flop findITerm D] connect [[$register findITerm D] getNet]
[$flop findITerm CLK] connect [[$register findITerm CLK] getNet]
[$flop findITerm SE] connect [[$register findITerm SE] getNet]
[$flop findITerm QN] connect $output
