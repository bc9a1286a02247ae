#!/bin/bash
# Datapath unit test at four and three lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/datapath/unit
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
mkdir -p "$out"

for file in "$root/rtl/clock_gate.sv" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

sources=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/sram_256x64.sv"
  "$root/rtl/pcg_lane.sv"
  "$root/rtl/pcg_reduce.sv"
  "$root/rtl/pcg_vector.sv"
  "$root/rtl/pcg_scalar.sv"
  "$root/tests/unit/datapath_tb.sv"
)

passed=0
failed=0
for lanes in 4 3; do
  # Build the bench for this lane count
  echo "build LANES=$lanes"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -GLANES="$lanes" --top-module datapath_tb -Mdir "$out/obj_lanes$lanes" \
    "${sources[@]}" > "$out/build_lanes$lanes.log" 2>&1 || { echo "FAIL: build, see $out/build_lanes$lanes.log"; exit 1; }

  for case in solve edge edge_qshift15; do
    # Write the commands and run them
    case $case in
      solve) flag="" ;;
      edge) flag="--edge" ;;
      edge_qshift15) flag="--edge --qshift 15" ;;
    esac
    python3 "$root/tests/unit/datapath_vectors.py" --lanes "$lanes" $flag --out "$out/${case}_lanes$lanes.hex"
    if "$out/obj_lanes$lanes/Vdatapath_tb" +commands="$out/${case}_lanes$lanes.hex" ${PLUSARGS:-} > "$out/${case}_lanes$lanes.log" 2>&1 \
        && grep -q "datapath_tb PASSED" "$out/${case}_lanes$lanes.log"; then
      passed=$((passed + 1))
      echo "PASS $case LANES=$lanes: $(grep 'checks,' "$out/${case}_lanes$lanes.log")"
    else
      failed=$((failed + 1))
      echo "FAIL $case LANES=$lanes, see $out/${case}_lanes$lanes.log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
