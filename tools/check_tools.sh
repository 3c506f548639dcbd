#!/usr/bin/env bash
# Fails when a tool that the build, the checks or CI needs is missing: the
# tool layer's four (synthesis, place and route, simulation, equivalence), the
# open tools beside them and the sign-off command.
set -u
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing: the ASAP7 platform of the layout flow"
  status=1
fi
exit $status
