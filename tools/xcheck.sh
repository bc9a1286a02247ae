#!/usr/bin/env bash
# Unknown-value check in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
self_test=0
seed=1
period=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1"; echo "xcheck: FAIL"; exit 1 ;;
  esac
done

work=build/checks/xcheck
mkdir -p $work
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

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
    for file in $(python3 flow/design.py design.json files); do echo "$file"; done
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
