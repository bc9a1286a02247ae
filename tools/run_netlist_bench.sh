#!/usr/bin/env bash
# One testbench run on a gate netlist in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
work=""
test_name=workload
beat_log=""
seed=1
threads=4
design=design.json
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --beat-log) beat_log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) echo "netlist bench: unknown option $1"; echo "netlist bench: FAIL"; exit 1 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$work" ]; then
  echo "netlist bench: give --netlist FILE and --work DIR"
  echo "netlist bench: FAIL"
  exit 1
fi
if [ "$threads" -gt 4 ]; then threads=4; fi
mkdir -p "$work"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

# List the SRAM and cell models, the netlist and the bench
files=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$ref/sg13g2_sram/verilog/$model.v"
  done
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-nospecify"
  echo "$netlist"
  python3 -c "import json; [print(f) for f in json.load(open('$design'))['bench']['files']]"
} > "$files"
for file in $(grep -v '^[-+]' "$files" | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then echo "netlist bench: no file $file"; echo "netlist bench: FAIL"; exit 1; fi
done

top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
plusargs=("+test=$test_name" "+seed=$seed")
if [ -n "$beat_log" ]; then
  rm -f "$beat_log"
  plusargs+=("+beat_log")
fi
plusargs+=("+period_ns=$period")

# Run the bench; only exit 0 with its PASS line passes
log=$work/sim.log
echo "netlist bench: poppy sim of $top on $netlist, ${plusargs[*]}, $threads threads"
start=$(date +%s)
poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "netlist bench: exit $status after $(( $(date +%s) - start )) s, log $log"

# Keep the bench's beat lines without their tag
if [ -n "$beat_log" ]; then
  sed -n 's/^beat_log: //p' "$log" > "$beat_log"
  echo "netlist bench: $(grep -c ' beat ' "$beat_log") beats in $beat_log"
fi
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
  echo "netlist bench: PASS"
  exit 0
fi
grep -m 5 'BENCH FAIL\|[Ee]rror' "$log" | sed 's/^/  /'
echo "netlist bench: FAIL"
exit 1
