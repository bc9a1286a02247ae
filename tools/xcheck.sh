#!/usr/bin/env bash
# Unknown-value check in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
design=design.json
self_test=0
seed=1
period=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1"; echo "xcheck: FAIL"; exit 1 ;;
  esac
done

# Keep another design's file list and logs apart from the base's
if [ ! -f "$design" ]; then echo "xcheck: no design description $design"; echo "xcheck: FAIL"; exit 1; fi
work=build/checks/xcheck
if [ "$(realpath "$design")" != "$(realpath design.json)" ]; then
  work=build/checks/xcheck_$(basename "$(dirname "$(realpath "$design")")")
fi
mkdir -p $work
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

# Read the lane count of the design's top, which the LANES register must return
lanes=$(python3 -c '
import json, re, sys
design = json.load(open(sys.argv[1]))
text = "\n".join(open(path).read() for path in design["files"])
top = re.escape(design["top"])
match = re.search(r"module\s+" + top + r"\s*#\s*\(\s*parameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", text)
print(match.group(1) if match else "")
' "$design")
if [ -z "$lanes" ]; then echo "xcheck: no LANES parameter on the top of $design"; echo "xcheck: FAIL"; exit 1; fi
echo "xcheck: design $design, $lanes lanes"

# List the sources: SRAM and cell models, then the RTL or the netlist, then the bench
files=$work/xcheck.f
{
  echo "+define+FUNCTIONAL"
  for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$ref/sg13g2_sram/verilog/$model.v"
  done
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  if [ -n "$netlist" ]; then
    echo "-nospecify"
    echo "$netlist"
  else
    for file in $(python3 flow/design.py "$design" files); do echo "$file"; done
  fi
  echo "checks/xcheck_tb.sv"
} > $files
for file in $(grep -v '^[-+]' $files | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then echo "xcheck: no file $file"; echo "xcheck: FAIL"; exit 1; fi
done

# Run the bench; only exit 0 with its PASS line passes
run() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "xcheck: $name: poppy sim on ${netlist:-the RTL}, seed $seed $*"
  poppy sim -f $files --top xcheck_tb --seed "$seed" --threads 4 "$@" > "$log" 2>&1
  local status=$?
  grep '^xcheck:' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q '^xcheck: PASS' "$log"; then
    echo "xcheck: $name: passed (exit $status)"
    return 0
  fi
  echo "xcheck: $name: failed (exit $status, see $log)"
  return 1
}

# Run at the given core clock period, or at the bench's default
period_args=()
if [ -n "$period" ]; then period_args=("+core_period_ns=$period"); fi

failed=0
run idle_and_access "${period_args[@]}" || failed=1

# Check that the LANES register reads the design's lane count
read_lanes=$(sed -n 's/^xcheck: read of 0028, .*, data \([0-9a-f]*\)$/\1/p' $work/idle_and_access.log | head -n 1)
if [ -z "$read_lanes" ]; then
  echo "xcheck: no known read of LANES in $work/idle_and_access.log"
  failed=1
elif [ $((16#$read_lanes)) -ne "$lanes" ]; then
  echo "xcheck: LANES reads $((16#$read_lanes)), the design has $lanes lanes"
  failed=1
else
  echo "xcheck: LANES reads $lanes as the design has"
fi
if [ $self_test -eq 1 ]; then
  for reset in core both; do
    if run "withhold_$reset" "+withhold_reset=$reset" "${period_args[@]}"; then
      echo "xcheck: a run with the $reset reset(s) withheld passed, expected FAIL"
      failed=1
    else
      echo "xcheck: withhold_$reset: failed as expected"
    fi
  done
fi

if [ $failed -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; fi
exit $failed
