#!/usr/bin/env bash
# Word reset arriving at each register at its own time, on gate netlists in Icarus
# usage: scripts/reset_skew/reset_skew.sh [--rtl DIR] [--case PATCH] [--seed N] [--patterns N]
set -uo pipefail

cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

rtl=rtl
case_patch=""
seed=1
patterns=2000
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=${2:-}; shift 2 ;;
    --case) case_patch=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    --patterns) patterns=${2:-}; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--case PATCH] [--seed N] [--patterns N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_skew: FAIL ($*)"
  exit 1
}

[[ -d $rtl/edge_channel && -d $rtl/baobab_tg ]] || fail "no RTL tree at $rtl"
[[ $patterns -ge 3 ]] || fail "at least 3 patterns are needed, $patterns asked"
for tool in yosys python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"

work=build/checks/reset_skew/design
if [[ -n $case_patch ]]; then
  work=build/checks/reset_skew/case_$(basename "$case_patch" .patch)
elif [[ $rtl != rtl ]]; then
  work=build/checks/reset_skew/$(echo "$rtl" | tr -c 'A-Za-z0-9_\n' '_')
fi
rm -rf "$work"
mkdir -p "$work"
here=scripts/reset_skew

# Sources, or a patched copy of them for a bad case
if [[ -n $case_patch ]]; then
  cp -r "$rtl" "$work/rtl"
  patch -s -p1 -d "$work" < "$case_patch" || fail "patch $case_patch does not apply"
  echo "reset_skew: RTL patched with $case_patch"
  rtl=$work/rtl
fi
label="RTL $rtl"
[[ -n $case_patch ]] && label="RTL with $case_patch"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "no kit model $model"
done

# Units, their asynchronous nets and named groups of registers
# The channel's early group is TABLE_DATA_LO and TABLE_DATA_HI, which its named
# cut write sees cleared first; its idle group is the request synchronizer's
# output and the busy state of channel 0, which its named idle pattern clears
# first. The APB unit's groups are the response registers that one named
# pattern each lets see the reset early.
declare -A unit_top=([channel]=reset_skew_channel [apb]=reset_skew_apb)
declare -A unit_nets=([channel]="--net rst_n --net u_channel.reset_n"
                      [apb]="--net rst_n --net u_apb.word_reset_n")
declare -A unit_groups=([channel]="--group early=^table_entry\\[ --group idle=^(u_registers\\.request_seen|run\\[0\\]|u_broadcast\\.partition_busy_seen|u_channel\\.run_p0)\$"
                        [apb]="--group ready=^apb_pready\$ --group data=^apb_prdata\\[")

netlist() {
  local unit=$1
  SKEW_RTL=$rtl SKEW_TOP=${unit_top[$unit]} SKEW_JSON=$work/$unit.json SKEW_WRAPPER=$here/${unit_top[$unit]}.sv \
    PDK_ROOT=${PDK_ROOT:-/opt/pdk} yosys -q -l "$work/${unit}_synth.log" -c $here/reset_skew_synth.tcl \
    > /dev/null 2>&1 || { tail -n 5 "$work/${unit}_synth.log"; return 1; }
  # shellcheck disable=SC2086
  python3 $here/reset_skew_netlist.py "$work/$unit.json" "${unit_top[$unit]}" "$work/$unit.v" \
    "$work/${unit}_taps.tsv" "$work/${unit}_taps.hex" ${unit_nets[$unit]} ${unit_groups[$unit]} \
    > "$work/${unit}_netlist.log" 2>&1
  local status=$?
  sed "s/^/reset_skew $unit: /" "$work/${unit}_netlist.log"
  return $status
}

failed=0
for unit in channel apb; do
  netlist $unit || { echo "reset_skew $unit: FAIL (no netlist with taps)"; failed=1; continue; }
  taps=$(grep -c . "$work/${unit}_taps.hex")
  if [[ $taps -gt 65536 ]]; then
    echo "reset_skew $unit: FAIL ($taps taps, the bench holds 65536)"
    failed=1
    continue
  fi
  # Icarus prints a "sorry" line for each edge-sensitive path in the kit's
  # specify blocks, which the functional models don't use.
  if ! iverilog -g2012 -DFUNCTIONAL -DRESET_SKEW_TAPS="$taps" -DRESET_SKEW_CODES="\"$work/${unit}_taps.hex\"" \
       -s ${unit_top[$unit]}_tb -s reset_skew_delays -o "$work/$unit.vvp" \
       $here/${unit_top[$unit]}_tb.sv $here/reset_skew_cells.v "$work/$unit.v" "${models[@]}" \
       > "$work/${unit}_compile.log" 2>&1; then
    grep -v -e 'ifnone with an edge-sensitive path' "$work/${unit}_compile.log" | head -n 6
    echo "reset_skew $unit: FAIL (bench does not compile)"
    failed=1
    continue
  fi
  vvp -n "$work/$unit.vvp" +seed="$seed" +patterns="$patterns" > "$work/$unit.out" 2>&1
  status=$?
  grep "^reset_skew $unit" "$work/$unit.out"
  if [[ $status -ne 0 ]] || ! grep -q "^reset_skew $unit: PASS" "$work/$unit.out"; then
    grep -q "^reset_skew $unit: \(PASS\|FAIL\)" "$work/$unit.out" || echo "reset_skew $unit: FAIL (no result line)"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "reset_skew: FAIL ($label)"
  exit 1
fi
echo "reset_skew: PASS ($label)"
