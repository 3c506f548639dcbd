#!/bin/sh
# Sequential equivalence of one module of the partition against a copy with
# one mutant applied (a patch of tests/cases/mutants). Both start from a reset
# of rst_n held two edges, with test_mode at 0.
#   tools/mutant_eq.sh PATCH MODULE WORK [BUDGET_S]
# Exit 0: equivalent; 1: a difference; 2: no answer; other: the job did not run.
# The mutant is synthesized to cells, and the netlist is proved against both
# the mutated RTL (the synthesis is sound) and the RTL (the mutant changes
# nothing); only the second can fail for the mutant's sake.
set -e
patch_file=$(realpath "$1")
module=$2
work=$(realpath -m "$3")
budget=${4:-900}
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
files="rtl/common/ftl_pkg.sv rtl/common/ftl_clock_gate.sv rtl/channel/$module.sv"

rm -rf "$work"
mkdir -p "$work/gold/rtl/common" "$work/gold/rtl/channel" "$work/run/in"
for name in $files; do
  cp "$root/$name" "$work/gold/$name"
done
cp -r "$work/gold" "$work/mut"
patch -s -p1 -d "$work/mut" < "$patch_file"

libs=""
job_libs=""
for name in SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
            OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz; do
  libs="$libs --lib $lib_dir/asap7sc7p5t_$name"
  job_libs="$job_libs'$lib_dir/asap7sc7p5t_$name', "
done
job_libs=${job_libs%, }

for side in gold mut; do
  (cd "$work/$side" && gatesyn ref --top "$module" $libs --ignore-assertions --threads 1 \
     --findings "$work/run/in/$side.findings" -o "$work/run/in/$side.v" $files > "$work/$side.ref.log" 2>&1)
done
(cd "$work/mut" && gatesyn --top "$module" $libs --same-polarity --ignore-assertions --threads 1 \
   -o "$work/run/in/mut_net.v" $files > "$work/mut.synth.log" 2>&1)

for side in mut gold; do
  cat > "$work/run/$side.yaml" <<JOB
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/mut_net.v', 'in/$side.v.boxes']
verilog_design1_top: $module
verilog_design2_top: $module
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
coarse_cells: true
clock: [clk]
constants: {test_mode: 0}
liberty_files: [$job_libs]
threads: 1
budget_wall_s: $budget
report_json: $side.json
log_file: $side.log
JOB
done

cd "$work/run"
status=0
eqcheck --config mut.yaml > mut.out 2>&1 || status=$?
grep 'Verdict:' mut.out || true
if [ "$status" -ne 0 ]; then
  echo "the mutant's netlist is not proved against the mutated RTL (exit $status)"
  exit 5
fi
status=0
eqcheck --config gold.yaml > gold.out 2>&1 || status=$?
grep 'Verdict:' gold.out || true
exit $status
