#!/usr/bin/env bash
# Log excerpts of the flow's tools
set -euo pipefail
flow=${1:-build/flow}

# Copy the lines that the flow's figures come from
echo "Written by tools/log_excerpts.sh from the logs in $flow; do not edit."
echo
echo "gatesyn ($flow/1_synth.log)"
grep -E "SV-276|MAP-008|OUT-012|PROOF-001|FLOW-040" "$flow/1_synth.log" | cut -c1-260
echo
echo "laypnr floorplan ($flow/2_1_floorplan.log)"
grep -E "IFP-010[0-4]|ODB-0303|PDN-0200|PSM-0040" "$flow/2_1_floorplan.log"
echo
echo "laypnr global placement ($flow/3_1_global.log)"
grep -E "GPL-10(0[1-4]|1[3489])" "$flow/3_1_global.log"
echo
echo "laypnr repair and legalization ($flow/3_3_resize.log)"
grep -E "RSZ-00(27|28|38|39)|DPL-0009" "$flow/3_3_resize.log"
echo
echo "eqcheck ($flow/eqcheck/eqcheck.out)"
grep Verdict "$flow/eqcheck/eqcheck.out" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
