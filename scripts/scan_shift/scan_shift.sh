#!/usr/bin/env bash
# Scan shift simulation of one block's latest placed or routed database
# usage: scripts/scan_shift/scan_shift.sh BLOCK [--case CASE.tcl]
# SCAN_DB and SCAN_REPORT replace the database and the chain report.
set -uo pipefail

cd "$(dirname "$0")/../.."
block=${1:?usage: $0 BLOCK [--case CASE.tcl]}
case_script=""
if [[ $# -eq 3 && $2 == --case ]]; then
  case_script=$3
elif [[ $# -ne 1 ]]; then
  echo "usage: $0 BLOCK [--case CASE.tcl]" >&2
  exit 2
fi

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

# Latest database of the flow
# A stage older than the one before it is left from an earlier run, so the
# search stops there.
db=${SCAN_DB:-}
if [[ -z $db ]]; then
  for stage in 3_place 4_cts 5_1_grt 5_2_route 6_final; do
    candidate=build/$block/$stage.odb
    [[ -f $candidate ]] || continue
    [[ -n $db && $candidate -ot $db ]] && break
    db=$candidate
  done
fi
[[ -n $db && -f $db ]] || fail "no placed database of $block"
report=${SCAN_REPORT:-build/$block/reports/scan_chains.txt}
[[ -s $report ]] || fail "no chain report $report"
if [[ -z ${SCAN_DB:-} && -z ${SCAN_REPORT:-} && $db -ot $report ]]; then
  fail "$db is older than $report, so its chains may not be the reported ones"
fi

work=build/checks/scan_shift/$block
if [[ -n $case_script ]]; then
  work=${work}_case_$(basename "$case_script" .tcl)
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $db with $report"

# Netlists and bench includes
# A partition inside the block is simulated from build/PARTITION/6_final.v
# and checked against the chain report in the same build folder.
BLOCK=$block SCAN_DB=$db SCAN_REPORT=$report SCAN_OUT=$work SCAN_CASE=$case_script \
  openroad -exit -no_splash -threads 4 scripts/scan_shift/prepare.tcl > "$work/prepare.log" 2>&1
status=$?
grep -E '^scan_shift:|^\[ERROR' "$work/prepare.log"
[[ $status -eq 0 && -f $work/bench.svh ]] || fail "preparation stopped, see $work/prepare.log"
grep -q '^scan_shift: FAIL' "$work/prepare.log" && exit 1

# Kit models
# Q gets 100 ps, so that a flop on a deeper branch of the zero-delay clock
# tree can't take its neighbour's new value at the same edge.
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #0.1 (Q,' "$work/sg13g2_stdcell.v" || fail "flop outputs not found in the cell models"
mapfile -t partitions < "$work/partitions.txt"
sram_models=()
for macro in $(cat "$work/$block.v" "${partitions[@]}" | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u); do
  sram_models+=("$srams/$macro.v")
done

iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  scripts/scan_shift/scan_shift_tb.sv "$work/$block.v" "${partitions[@]}" "$work/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" "${sram_models[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1
if [[ $? -ne 0 ]]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -n 6
  fail "the bench does not compile"
fi

# A run passes only with exit status 0 and its own PASS line.
vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^scan_shift' "$work/simulation.log"
if [[ $status -ne 0 ]] || ! grep -q '^scan_shift: PASS' "$work/simulation.log"; then
  grep -q '^scan_shift: FAIL' "$work/simulation.log" || fail "the simulation stopped, see $work/simulation.log"
  exit 1
fi
