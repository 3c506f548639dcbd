# Scan flop swap, after the floorplan
# SDFH has only QN, as the DFFHQN that synthesis maps to, so polarity is kept.
# Synchronizer flops and flops of other kinds stay as they are.

proc scan_sync_names {} {
  set path [file join $::env(WORK_HOME) .. floorplan sync_instances.txt]
  if {![file exists $path]} {
    utl::error FLW 910 "no list of synchronizer instances at $path"
  }
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $handle
  return $names
}

proc scan_is_sync {inst_name sync_names} {
  foreach part [lrange [split $inst_name "./"] 0 end-1] {
    regsub {\[\d+\]$} [string trimleft $part "\\"] "" part
    if {[dict exists $sync_names $part]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set sync_names [scan_sync_names]
set swapped 0
set kept_sync 0
set kept_other 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC)} $master_name]} {
      incr kept_other
    }
    continue
  }
  set inst_name [$inst getName]
  if {[scan_is_sync $inst_name $sync_names]} {
    incr kept_sync
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no SDFHx${drive}_ASAP7_75t_$vt"
  }

  # rebuild the instance under its own name on the scan master
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# scan enable to every scan flop, buffered after placement
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 912 "no scan_en net"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_en
  }
}
utl::info FLW 913 "scan swap: $swapped flops to SDFH, $kept_sync synchronizer flops and $kept_other other flops kept"
