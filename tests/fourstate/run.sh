#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/fourstate/run.sh [--top NETLIST] [--chan NETLIST] [--out DIR]"

top_netlist=build/fenugreek_pcu/1_synth.v
chan_netlist=build/pcu_chan/1_synth.v
out=build/fourstate

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top_netlist=$2; shift 2 ;;
    --chan) chan_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  tests/fourstate/fourstate_tb.sv
  "$top_netlist"
  "$chan_netlist"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FOURSTATE FAIL: missing $file" >&2; exit 1; }
done
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FOURSTATE FAIL: $tool not found" >&2; exit 1; }
done

mkdir -p "$out"

# Icarus rejects the kit's ifnone conditions on edge-sensitive paths. The
# copy drops those timing arcs only, since the simulation has no delays.
sed -e '/^[[:space:]]*ifnone[[:space:]]*$/{N;/(\(pos\|neg\)edge/d}' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
sources[3]=$out/sg13g2_stdcell.v

iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "FOURSTATE FAIL: compile error" >&2
  exit 1
}

status=0
timeout 1200 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || status=$?
tail -25 "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: simulator exit $status" >&2
  exit 1
fi
grep -q '^FOURSTATE PASS$' "$out/sim.log" || exit 1
