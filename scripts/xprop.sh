#!/usr/bin/env bash
# usage: scripts/xprop.sh OUT_DIR TOP_NETLIST CHANNEL_NETLIST
# XPROP_SIM is the simulator's command line, to which the file list is appended
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "$1")
top_netlist=$2
channel_netlist=$3

: "${XPROP_SIM:?the simulator command is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$top_netlist" "$channel_netlist" "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
    if [ ! -s "$file" ]; then
        echo "xprop: missing $file"
        exit 1
    fi
done
mkdir -p "$out"

# The kit has models of the R flavour only. The L and SL cells share their function, so each
# model is copied under the other two names. The kit's ICGx1 is dropped for the project's own
# model, and primitives that every file repeats are kept once. empty.v gives the tap cells.
cells=$out/cells.v
for tag in R L SL; do
    for file in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file"
    done
done | awk '
    /^primitive / { skip = ($2 in seen); seen[$2] = 1 }
    /^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 }
    !skip { print }
    /^endprimitive/ || /^endmodule/ { skip = 0 }
' > "$cells"

# channel count of the netlist, from the width of dac_valid
channels=$(awk '/^ *output / && /[ ,]dac_valid;/ { sub(/.*\[/, ""); sub(/:.*/, ""); print $0 + 1; exit }' "$top_netlist")
if [ -z "$channels" ]; then
    echo "xprop: no dac_valid bus in $top_netlist"
    exit 1
fi
printf '%s\n' '`timescale 1ns/1ps' 'package xprop_config;' \
    "  localparam int CHANNELS = $channels;" 'endpackage' > "$out/xprop_config.sv"

cat > "$out/files.f" <<EOF
$out/xprop_config.sv
$PWD/tests/tegmine_awg_xprop_tb.sv
$cells
$PWD/tests/models/ICGx1_ASAP7_75t_R.v
$PWD/tests/models/fakeram_256x64.v
$PWD/tests/models/fakeram7_128x64.v
$(realpath "$channel_netlist")
$(realpath "$top_netlist")
EOF

echo "xprop: $top_netlist with $channel_netlist, $channels channels"
status=0
$XPROP_SIM "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -E "XPROP|^xprop:|rror" "$out/sim.log" | head -n 40 || true

if [ "$status" -ne 0 ] || grep -q "XPROP FAIL" "$out/sim.log" || ! grep -qx "XPROP PASS" "$out/sim.log"; then
    echo "xprop: FAIL (simulator exit $status, log $out/sim.log)"
    exit 1
fi
echo "xprop: PASS"
