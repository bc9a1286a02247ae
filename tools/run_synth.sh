#!/bin/sh
# Synthesis run

# gatesyn only warns about a constraint that it cannot apply or a name that matches nothing (SDC-00x), so
# turn those warnings into a failed run
log=$(mktemp)
gatesyn tools/synth.tcl > "$log" 2>&1
status=$?
cat "$log"
if grep -q 'SDC-00[0-9]' "$log"; then
    echo "synthesis: the constraints leave ports untimed or hold lines that synthesis could not apply"
    status=1
fi
rm -f "$log"
exit $status
