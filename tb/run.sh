#!/usr/bin/env bash
# Testbench build and runs
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
design=${DESIGN_JSON:-design.json}
cpus=${CPUS:-0-3}
mkdir -p "$build/logs"

if [ ! -f "$design" ]; then
  echo "run.sh: $design is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# sources and runs from the design description
python3 - "$design" > "$build/bench.list" <<'EOF' || { echo "run.sh: cannot read $design"; echo "0 passed, 1 failed"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for f in design["files"] + bench["files"]:
    print("file", f)
for d in design.get("inc") or []:
    print("inc", d)
for d in bench.get("inc") or []:
    print("inc", d)
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for run in bench["plusargs"]:
    print("run", run)
EOF

files=()
incs=()
runs=()
top=""
period=""
while read -r kind rest; do
  case $kind in
    file) files+=("$rest") ;;
    inc)  incs+=("+incdir+$rest") ;;
    top)  top=$rest ;;
    period) period=$rest ;;
    run)  runs+=("$rest") ;;
  esac
done < "$build/bench.list"

# the first clock's period, as sign-off gives it to every run
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "run.sh: no period for the first clock in $design"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "clk_core period $period ns from $design"

# kit models: SRAM macros and the clock-gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

# build
echo "building $top with Verilator"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
      -j 4 --top-module "$top" -Mdir "$build/obj" "${incs[@]}" "${kit[@]}" "${files[@]}" \
      > "$build/logs/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "built in %.0f s\n", b - a }'

# pick the runs: all, or those of the tests named
selected=()
if [ $# -eq 0 ] || [ "$1" = all ]; then
  selected=("${runs[@]}")
else
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case " $run " in *" +test=$name "*) selected+=("$run") ;; esac
    done
  done
fi
if [ ${#selected[@]} -eq 0 ]; then
  echo "no run matches: $*"
  echo "0 passed, 1 failed"
  exit 1
fi

# pin each worker to one core of CPUS, so that run times repeat
cores=()
IFS=, read -ra ranges <<< "$cpus"
for range in "${ranges[@]}"; do
  if [[ $range == *-* ]]; then
    for ((c = ${range%-*}; c <= ${range#*-}; c++)); do cores+=("$c"); done
  else
    cores+=("$range")
  fi
done

run_one() {
  local plusargs=$1 core=$2 name log t0 t1 verdict clearance
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  taskset -c "$core" "$build/obj/V$top" $plusargs +period_ns="$period" > "$log" 2>&1
  t1=$(date +%s.%N)
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  # the smallest clearance of the run's same-cycle sweeps, where it has any
  clearance=$(grep -o "smallest clearance [0-9.]* ns" "$log" | awk '{ print $3 }' | sort -g | head -n 1)
  awk -v v="$verdict" -v n="$name" -v a="$t0" -v b="$t1" -v c="${clearance:--}" \
    'BEGIN { printf "%-4s %-48s %6.2f s  clearance %s\n", v, n, b - a, c }'
}

# one worker for each core, each taking every n-th run
total_start=$(date +%s.%N)
workers=${#cores[@]}
: > "$build/logs/results.txt"
echo "running ${#selected[@]} runs on cores $cpus"
for ((w = 0; w < workers; w++)); do
  (
    for ((i = w; i < ${#selected[@]}; i += workers)); do
      run_one "${selected[$i]}" "${cores[$w]}" | tee -a "$build/logs/results.txt"
    done
  ) &
done
wait
results=$(cat "$build/logs/results.txt")
passed=$(grep -c "^PASS" <<< "$results")
failed=$(grep -c "^FAIL" <<< "$results")
awk '{ s += $3 } END { printf "%.1f s of run time in all, ", s }' <<< "$results"
awk -v a="$total_start" -v b="$(date +%s.%N)" -v d="$build" \
  'BEGIN { printf "%.1f s of wall time; logs in %s/logs\n", b - a, d }'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
