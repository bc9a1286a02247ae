#!/usr/bin/env bash
# Testbench runs in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK_DIR:-build/poppy}
files=$work/files.f
cpus=${CPUS:-0-3}
mkdir -p "$work/logs"

# Runs that fail in four-state simulation for a known reason, as
# ["plusargs"]="reason". They stay four-state and count as failed; a known
# miss that passes is reported.
declare -A known_miss=()

# List the design's sources, the bench, and the kit's SRAM and cell models
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
if ! python3 - design.json > "$files" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for d in (design.get("inc") or []) + (bench.get("inc") or []):
    print("+incdir+" + d)
for f in design["files"] + bench["files"]:
    print(f)
EOF
then
  echo "poppy_bench: cannot read design.json"
  echo "0 passed, 1 failed"
  exit 1
fi
{
  echo "+define+FUNCTIONAL"
  for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$ref/sg13g2_sram/verilog/$model.v"
  done
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} >> "$files"
for file in $(grep -v '^+' "$files" | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then
    echo "poppy_bench: no file $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
mapfile -t runs < <(python3 -c "import json; [print(r) for r in json.load(open('design.json'))['bench']['plusargs']]")
echo "poppy_bench: $top, ${#runs[@]} runs, clk_core $period ns, sources in $files"

# Run one entry; the simulator's seed is the run's +seed, else 1
run_one() {
  local plusargs=$1 core=$2 name log seed status t0 t1 verdict note
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/logs/$name.log
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  taskset -c "$core" poppy sim -f "$files" --top "$top" --seed "${seed:-1}" $plusargs +period_ns="$period" \
    > "$log" 2>&1
  status=$?
  t1=$(date +%s.%N)
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  note=""
  if [ -n "${known_miss[$plusargs]:-}" ]; then
    if [ $verdict = FAIL ]; then
      note="known miss: ${known_miss[$plusargs]}"
    else
      note="listed as a known miss but passed"
    fi
  fi
  awk -v v="$verdict" -v n="$name" -v a="$t0" -v b="$t1" -v s="$status" -v k="$note" \
    'BEGIN { printf "%-4s %-44s %6.1f s  exit %d%s\n", v, n, b - a, s, k == "" ? "" : "  (" k ")" }'
}

# One worker for each core, each taking every n-th run
cores=()
IFS=, read -ra ranges <<< "$cpus"
for range in "${ranges[@]}"; do
  if [[ $range == *-* ]]; then
    for ((c = ${range%-*}; c <= ${range#*-}; c++)); do cores+=("$c"); done
  else
    cores+=("$range")
  fi
done
: > "$work/logs/results.txt"
for ((w = 0; w < ${#cores[@]}; w++)); do
  (
    for ((i = w; i < ${#runs[@]}; i += ${#cores[@]})); do
      run_one "${runs[$i]}" "${cores[$w]}" | tee -a "$work/logs/results.txt"
    done
  ) &
done
wait

# Every run must report; the known misses count as failed
passed=$(grep -c "^PASS" "$work/logs/results.txt")
failed=$(grep -c "^FAIL" "$work/logs/results.txt")
missing=$(( ${#runs[@]} - passed - failed ))
if [ $missing -ne 0 ]; then
  echo "poppy_bench: $missing run(s) gave no verdict"
  failed=$((failed + missing))
fi
echo "logs in $work/logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
