#!/usr/bin/env bash
# the floorplan checks of both levels: every failing item must stand in signoff/pending, and a flipped macro,
# a cut scan chain and a DAC buffer out of its band must fail at the top
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
status=0
for level in awg_channel tegmine_awg; do
    report=build/ci/floorplan_$level.txt
    make --no-print-directory $level-floorplan-check >"$report" 2>&1
    cat "$report"
    grep -q "^floorplan check:" "$report" || { echo "floorplan: the $level check did not finish"; exit 1; }
    for item in $(awk '$2 == "FAIL" { print $1 }' "$report"); do
        if grep -q "^$level-floorplan-$item " signoff/pending; then
            echo "floorplan: $level $item fails and is listed in signoff/pending"
        else
            echo "floorplan: $level $item fails and is not listed in signoff/pending"
            status=1
        fi
    done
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

# bad input: the buffer of dac_data[0], which the flow places locked, moved up out of the port band, which
# the buffer check must refuse
bad=build/ci/moved_buffer.def
buffer=$(sed -n -E '/^ *- dac_data\[0\] /{s/.*\( ([^ ]+) Y \).*/\1/p}' build/tegmine_awg/placed.def)
sed -E "/^ *- $buffer /s/(PLACED|FIXED) \( ([0-9]+) [0-9]+ \)/\1 ( \2 130000 )/" build/tegmine_awg/placed.def >"$bad"
if [ -z "$buffer" ] || cmp -s "$bad" build/tegmine_awg/placed.def; then
    echo "floorplan: no buffer on dac_data[0] to move"
    status=1
fi
make --no-print-directory tegmine_awg-floorplan-check FLOORPLAN_DEF="$bad" >build/ci/floorplan_moved_buffer.txt 2>&1
if grep -q "^buffers      FAIL" build/ci/floorplan_moved_buffer.txt; then
    echo "floorplan: a DAC buffer out of the port band is refused"
else
    echo "floorplan: a DAC buffer out of the port band was not refused"
    status=1
fi
exit $status
