#!/usr/bin/env bash
# usage: prove.sh LEVEL NETLIST WORK_DIR, with EQUIV_LIBS, EQUIV_STAGES and, at the top, EQUIV_BOXES and EQUIV_CUT set;
# EQUIV_RTL_DIR names another RTL folder than rtl/
set -euo pipefail
level=$1
netlist=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=4
rtl=$(realpath "${EQUIV_RTL_DIR:-$root/rtl}")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
echo "equivalence of $level: $netlist against $rtl/$level.v"

# reference from the RTL, without the scan outputs that only the netlist drives
libraries=$(realpath $EQUIV_LIBS)
libs=()
for lib in $libraries; do libs+=(--lib "$lib"); done
boxes=()
for box in ${EQUIV_BOXES:-}; do boxes+=(--blackbox "$box"); done
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out --threads $threads \
    --findings "$work/out/findings.txt" -o "$work/in/reference.v" -y "$rtl" "$rtl/$level.v" \
    >"$work/out/reference.log" 2>&1 || { tail -n 20 "$work/out/reference.log"; exit 1; }

# netlist copy without them
tclsh "$here/cut_scan.tcl" "$netlist" "$work/in/netlist.v" "$level" -ports scan_out >/dev/null
cp -r "$EQUIV_STAGES" "$work/in/stages"

# The scan pins of a hardened block are left open in the reference, the netlist and the stages. The block's
# own proof shows that it ignores scan_in while scan_en is low, and its chain links differ from the RTL.
if [ -n "${EQUIV_CUT:-}" ]; then
    read -r box pins <<<"$EQUIV_CUT"
    tclsh "$here/cut_scan.tcl" "$work/in/reference.v" "$work/in/reference.v" "$level" -pins "$box" "$pins" >/dev/null
    tclsh "$here/cut_scan.tcl" "$work/in/netlist.v" "$work/in/netlist.v" "$level" -pins "$box" "$pins" >/dev/null
    for stage in "$work"/in/stages/*.v; do
        tclsh "$here/cut_scan.tcl" "$stage" "$stage" "$level" -pins "$box" "$pins" >/dev/null
    done
    echo "pins $pins of every $box left open"
fi

# job
{
    cat "$here/$level.job"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " $libraries | sed 's/, $//')"
    echo "hints: ['in/stages']"
} >"$work/job"

cd "$work"
status=0
eqcheck --config job >out/eqcheck.txt 2>&1 || status=$?
grep -h "Verdict:" out/eqcheck.txt || tail -n 20 out/eqcheck.txt
echo "equivalence of $level: exit $status"
exit $status
