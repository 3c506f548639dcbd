# Standard-cell power of a routed level over one window of a value dump
# DATABASE, LIBS, SDC, SPEF, VCD, SCOPE, BEGIN_PS, END_PS, REPORT from the environment

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) -nets $::env(VCD)

report_activity_annotation > $::env(REPORT).annotation
report_power -digits 4 > $::env(REPORT)
report_power -digits 6 -format json > $::env(REPORT).json
