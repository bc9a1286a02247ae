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
echo "laypnr spare cells ($flow/3_1_spares.log)"
grep -E "^spares:" "$flow/3_1_spares.log"
echo
echo "laypnr repair and legalization ($flow/3_3_resize.log)"
grep -E "RSZ-00(27|28|38|39)|DPL-0009" "$flow/3_3_resize.log"
echo
echo "laypnr clock trees ($flow/4_1_tree.log)"
grep -E "CTS-0(017|018|901)|^clock tree:" "$flow/4_1_tree.log"
echo
echo "laypnr repair behind the trees ($flow/4_cts.log)"
grep -E "RSZ-00(32|38|40|51)|DPL-0009" "$flow/4_cts.log"
echo
echo "laypnr global routing ($flow/5_1_global.log)"
grep -E "^antenna:|^Total  |GRT-(0018|9010)|RSZ-00(32|38)" "$flow/5_1_global.log"
echo
echo "laypnr detailed routing ($flow/5_2_route.log)"
grep -E "DRT-0199|^Total wire length =|ANT-000[12]|DRT-9905" "$flow/5_2_route.log" | tail -5
echo
echo "laypnr extraction and routed repair ($flow/6_final.log)"
grep -E "RCX-0910|RSZ-00(32|38)" "$flow/6_final.log"
echo
echo "eqcheck ($flow/equivalence/eqcheck.out)"
grep Verdict "$flow/equivalence/eqcheck.out" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
