#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh [--build DIR] [--top-netlist V] [--chan-netlist V] [--top-chains TXT] [--chan-chains TXT] [--out DIR] [--seed N]"

build=build
out=build/scan_sim
seed=1
top_netlist=
chan_netlist=
top_chains=
chan_chains=

while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --chan-netlist) chan_netlist=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    --chan-chains) chan_chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
top_netlist=${top_netlist:-$build/fenugreek_pcu/6_final.v}
chan_netlist=${chan_netlist:-$build/pcu_chan/6_final.v}
top_chains=${top_chains:-$build/fenugreek_pcu/scan_chains.txt}
chan_chains=${chan_chains:-$build/pcu_chan/scan_chains.txt}

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
inputs=(
  "$top_netlist" "$chan_netlist" "$top_chains" "$chan_chains"
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "SCAN FAIL: missing $file" >&2; exit 1; }
done
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "SCAN FAIL: $tool not found" >&2; exit 1; }
done

mkdir -p "$out"

# Icarus rejects the kit's ifnone conditions on edge-sensitive paths, so the
# copy drops those arcs. Flop and latch outputs get 0.1 ns: with zero-delay
# clock trees a flop late in the tree otherwise samples its neighbour's new
# value and the chain loses bits.
sed -e '/^[[:space:]]*ifnone[[:space:]]*$/{N;/(\(pos\|neg\)edge/d}' \
    -e 's/buf (Q\(_N\)\?, int_fwire_IQ/buf #0.1 (Q\1, int_fwire_IQ/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

python3 tests/scan/chains.py --top "$top_chains" --partition "$chan_chains" \
  --include "$out/scan_chains.svh" --flops "$out/chain_flops.txt"

iverilog -g2012 -DFUNCTIONAL -s scan_tb -I "$out" -o "$out/scan.vvp" \
  tests/scan/scan_tb.sv "$top_netlist" "$chan_netlist" "$out/sg13g2_stdcell.v" "${inputs[@]:5}" \
  > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "SCAN FAIL: compile error" >&2
  exit 1
}

status=0
timeout 3600 vvp -n "$out/scan.vvp" +seed="$seed" > "$out/sim.log" 2>&1 || status=$?

# name the flops behind position mismatches
awk 'NR == FNR { name[$1 " " $2] = $3; next }
     match($0, /chain [0-9]+ position [0-9]+/) {
       split(substr($0, RSTART, RLENGTH), word, " ")
       $0 = $0 " (" name[word[2] " " word[4]] ")"
     }
     { print }' "$out/chain_flops.txt" "$out/sim.log" | tail -45

if [ $status -ne 0 ]; then
  echo "SCAN FAIL: simulator exit $status" >&2
  exit 1
fi
grep -q '^SCAN PASS$' "$out/sim.log" || exit 1
