#!/usr/bin/env bash
# Workload activity of a gate netlist in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=""
work=""
design=design.json
test_name=workload
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "power activity: unknown option $1"; echo "power activity: FAIL"; exit 1 ;;
  esac
done
fail() {
  echo "power activity: $*"
  echo "power activity: FAIL"
  exit 1
}
if [ -z "$netlist" ] || [ -z "$work" ]; then fail "give --netlist FILE and --work DIR"; fi
if [ ! -f "$netlist" ]; then fail "no netlist $netlist"; fi
if [ ! -f "$design" ]; then fail "no design description $design"; fi
if [ "$threads" -gt 4 ]; then threads=4; fi
mkdir -p "$work"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

# Read the bench, its run of the test and the core period from the design description
bench=$work/bench.txt
python3 - "$design" "$test_name" > "$bench" 2> "$work/bench.err" <<'EOF' || fail "cannot read the bench of $design: $(tail -n 1 "$work/bench.err")"
import json, re, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
runs = [run for run in bench["plusargs"] if f"+test={sys.argv[2]}" in run.split()]
if len(runs) != 1:
    sys.exit(f"{len(runs)} bench runs name +test={sys.argv[2]}")
text = "\n".join(open(path).read() for path in bench["files"])
found = re.search(r"^\s*" + re.escape(design["top"]) + r"\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M)
if not found:
    sys.exit(f"the bench instantiates no {design['top']}")
print("top", bench["top"])
print("instance", found.group(1))
print("period", design["clocks"][0]["period_ns"])
print("run", runs[0])
for reset in [design["reset"]] + (design.get("more_resets") or []):
    print("reset", f"{reset['port']}:{reset['active']}")
for path in bench["files"]:
    print("file", path)
for folder in bench.get("inc") or []:
    print("inc", folder)
EOF
top=$(sed -n 's/^top //p' "$bench")
instance=$(sed -n 's/^instance //p' "$bench")
period=$(sed -n 's/^period //p' "$bench")
read -ra plusargs <<< "$(sed -n 's/^run //p' "$bench")"
plusargs+=("+period_ns=$period")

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
  sed -n 's/^inc /+incdir+/p' "$bench"
  echo "$netlist"
  sed -n 's/^file //p' "$bench"
} > "$files"
for file in $(grep -v '^[-+]' "$files" | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then fail "no file $file"; fi
done

# Count activity from 250 ns. The bench's power-on reset releases both resets by 204 ns (1 ns, then at most
# 100 + 74 + 29 ns) and waits 12 hclk cycles before its first access, so the window starts after reset and
# before any work. The check on the reset ports below holds the window to that.
from_ns=250
from_ticks=$((from_ns * 1000))

# Run the bench. Poppy writes beside the final name, which only a passing run takes, so that make never trusts
# the activity of a failed run.
activity=$work/activity.saif
partial=$activity.part
log=$work/sim.log
rm -f "$activity" "$partial"
echo "power activity: poppy sim of $top on $netlist, ${plusargs[*]}, $threads threads"
echo "power activity: activity of $top.$instance from $from_ns ns into $activity"
start=$(date +%s)
poppy sim -f "$files" --top "$top" --seed 1 --threads "$threads" \
  --activity "$partial" --activity-scope "$top.$instance" --activity-from "$from_ticks" \
  "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered -E '^(test |\[core [0-9]+\] (loaded|workload|step)|FIGURE|BENCH)' \
  | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "power activity: exit $status after $seconds s, log $log"

# Pass only on exit 0 with the bench's PASS as its last word
last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep -m 5 'BENCH FAIL\|[Ee]rror' "$log" | sed 's/^/  /'
  fail "the bench did not end with BENCH PASS"
fi
if [ ! -s "$partial" ]; then fail "Poppy wrote no activity to $partial"; fi

# Check the window: ps ticks, every reset released throughout, and how many nets spent time unknown
python3 - "$partial" "$from_ns" $(sed -n 's/^reset //p' "$bench") <<'EOF' || fail "activity file $partial is not usable"
import re, sys
path, from_ns, resets = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
text = open(path).read()
timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not timescale or not duration:
    sys.exit("power activity: no TIMESCALE or DURATION")
unit_ns = int(timescale.group(1)) * scale[timescale.group(2)]
if unit_ns != 1e-3:
    sys.exit(f"power activity: time unit {timescale.group(1)} {timescale.group(2)}, the window start assumed 1 ps")
window_ns = int(duration.group(1)) * unit_ns
nets = re.findall(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?", text, re.M)
if not nets:
    sys.exit("power activity: no nets")
named = {name: (int(t0), int(t1), int(tx)) for name, t0, t1, tx, _ in nets}
for reset in resets:
    port, active = reset.split(":")
    if port not in named:
        sys.exit(f"power activity: no {port} in the top scope")
    t0, t1, tx = named[port]
    asserted = t0 if active == "low" else t1
    if asserted or tx:
        sys.exit(f"power activity: {port} is asserted or unknown for {(asserted + tx) * unit_ns:.1f} ns of the window")
unknown = [name for name, (t0, t1, tx) in named.items() if tx]
toggles = sum(int(tc or 0) for *_, tc in nets)
print(f"power activity: window {from_ns:.0f} ns to {from_ns + window_ns:.0f} ns, {window_ns / 1000:.1f} us, "
      f"{len(nets)} nets with {toggles} toggles, every reset released throughout")
share = max((int(tx) for *_, tx, _ in nets), default=0) * unit_ns / window_ns
print(f"power activity: {len(unknown)} nets unknown for part of the window, at most {100 * share:.2f}% of it")
EOF
mv "$partial" "$activity"
echo "power activity: PASS"
