#!/usr/bin/env bash
# the top's floorplan check: every failing item must stand in signoff/pending, and a flipped macro and a cut
# scan chain must fail
set -uo pipefail
cd "$(dirname "$0")/.."

report=build/ci/floorplan_top.txt
mkdir -p build/ci
make --no-print-directory tegmine_awg-floorplan-check >"$report" 2>&1
cat "$report"
grep -q "^floorplan check:" "$report" || { echo "floorplan: the check did not finish"; exit 1; }

status=0
for item in $(awk '$2 == "FAIL" { print $1 }' "$report"); do
    if grep -q "^tegmine_awg-floorplan-$item " signoff/pending; then
        echo "floorplan: $item fails and is listed in signoff/pending"
    else
        echo "floorplan: $item fails and is not listed in signoff/pending"
        status=1
    fi
done

# bad input: channel 0 mirrored, which the orientation check must refuse
bad=build/ci/flipped.def
sed -E '/g_channel\\\[0\\\]\.u_channel awg_channel/ s/\) N ;/) FN ;/' build/tegmine_awg/placed.def >"$bad"
make --no-print-directory tegmine_awg-floorplan-check FLOORPLAN_DEF="$bad" >build/ci/floorplan_flipped.txt 2>&1
if grep -q "^orientation  FAIL" build/ci/floorplan_flipped.txt; then
    echo "floorplan: a mirrored channel is refused"
else
    echo "floorplan: a mirrored channel was not refused"
    status=1
fi

# bad input: chain 7 cut between channels 2 and 3, which the scan trace must refuse
bad=build/ci/cut_chain.def
sed -E 's/\( g_channel\\\[3\\\]\.u_channel scan_in\[7\] \) //' build/tegmine_awg/placed.def >"$bad"
if cmp -s "$bad" build/tegmine_awg/placed.def; then
    echo "floorplan: no link into channel 3 on chain 7 to cut"
    status=1
fi
make --no-print-directory tegmine_awg-floorplan-check FLOORPLAN_DEF="$bad" >build/ci/floorplan_cut_chain.txt 2>&1
if grep -q "^scan         FAIL  chain to scan_out\[7\] stops" build/ci/floorplan_cut_chain.txt; then
    echo "floorplan: a cut scan chain is refused"
else
    echo "floorplan: a cut scan chain was not refused"
    status=1
fi
exit $status
