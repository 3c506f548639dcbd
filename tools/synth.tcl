# gatesyn tools/synth.tcl LEVEL DESIGN_JSON OUT_DIR [MACRO_LIB ..]
# Run from the repository root. Environment: SYNTH_THREADS, SYNTH_BLACKBOXES, SYNTH_SDC.

set level [lindex $argv 0]
set design_json [lindex $argv 1]
set out_dir [lindex $argv 2]
set macro_libs [lrange $argv 3 end]
file mkdir $out_dir

# design description
set handle [open $design_json]
set text [read $handle]
close $handle
proc json_string {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $text -> value]} { error "designs json: no $key" }
  return $value
}
proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\]\]*)\\\]" $text -> body]} { return {} }
  return [regexp -all -inline {[^\s",]+} $body]
}
set top [json_string $text top]
set files [json_list $text files]
set includes [json_list $text inc]

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# slow corner, three thresholds
# The first library sets the time unit (ps), so the macros' views (ns) come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin. The swap to scan flops happens in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach dir $includes {
  read_rtl -include $dir
}
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$files
link_design

# Clock gates from the RTL stay as instantiated, also those held open.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/${level}_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$level.v
