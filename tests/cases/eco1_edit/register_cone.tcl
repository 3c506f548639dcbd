# Trial edit of one register's D cone (eco1_register names it, eco1_name
# prefixes the new cells): a new scan flop and three gates go in, and the
# gate that drove D is replaced by a copy.
set block [ord::get_db_block]

proc eco1_find_register {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no register matches $pattern"
}

proc eco1_add_cell {block master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  return [odb::dbInst_create $block $lib_master $name]
}

set register [eco1_find_register $block $eco1_register]
set d_net [[$register findITerm D] getNet]
set clock_net [[$register findITerm CLK] getNet]
set enable_net [[$register findITerm SE] getNet]
set chain_net [[$register findITerm SI] getNet]

# replace the D driver
set old_driver ""
foreach iterm [$d_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set old_driver [$iterm getInst]
  }
}
set driver [eco1_add_cell $block [[$old_driver getMaster] getName] ${eco1_name}_driver]
foreach iterm [$old_driver getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$iterm isInputSignal]} {
    [$driver findITerm [[$iterm getMTerm] getName]] connect $net
  }
}
foreach iterm [$old_driver getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $old_driver
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $d_net
  }
}

# new scan flop, ahead of the register in its chain
set flop [eco1_add_cell $block SDFHx1_ASAP7_75t_R ${eco1_name}_seen]
set flop_qn [odb::dbNet_create $block ${eco1_name}_seen_qn]
[$flop findITerm D] connect $d_net
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] connect $enable_net
[$flop findITerm SI] connect $chain_net
[$flop findITerm QN] connect $flop_qn
[$register findITerm SI] disconnect
[$register findITerm SI] connect $flop_qn

# D = old D and not seen
set seen [odb::dbNet_create $block ${eco1_name}_seen_q]
set d_low [odb::dbNet_create $block ${eco1_name}_d_n]
set next [odb::dbNet_create $block ${eco1_name}_next]
set inverter [eco1_add_cell $block INVx1_ASAP7_75t_R ${eco1_name}_seen_inv]
[$inverter findITerm A] connect $flop_qn
[$inverter findITerm Y] connect $seen
set d_inverter [eco1_add_cell $block INVx1_ASAP7_75t_R ${eco1_name}_d_inv]
[$d_inverter findITerm A] connect $d_net
[$d_inverter findITerm Y] connect $d_low
set gate [eco1_add_cell $block NOR2x1_ASAP7_75t_R ${eco1_name}_nor]
[$gate findITerm A] connect $seen
[$gate findITerm B] connect $d_low
[$gate findITerm Y] connect $next
[$register findITerm D] disconnect
[$register findITerm D] connect $next

foreach inst [list $driver $flop $inverter $d_inverter $gate] {
  foreach name {VDD VSS} {
    [$inst findITerm $name] connect [$block findNet $name]
  }
}
