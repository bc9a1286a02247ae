#!/bin/bash
# Bus path and input rules test of the whole block
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/control/unit
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
mkdir -p "$out"

sources=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
sources+=("$root"/rtl/*.sv "$root/tests/unit/control_tb.sv")

# Build the bench
echo "build control_tb"
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module control_tb -Mdir "$out/obj" \
  "${sources[@]}" > "$out/build.log" 2>&1 || { echo "FAIL: build, see $out/build.log"; exit 1; }

# Run it
echo "run control_tb"
status=0
"$out/obj/Vcontrol_tb" ${PLUSARGS:-} > "$out/run.log" 2>&1 || status=$?
grep -E "^control_tb:|FAIL|passed, " "$out/run.log" || true
if [ "$status" -ne 0 ] || grep -q "FAIL" "$out/run.log" || ! grep -Eq "^[0-9]+ passed, 0 failed" "$out/run.log"; then
  echo "FAIL: see $out/run.log"
  exit 1
fi
