#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: checks/chan_shift.sh [--netlist V] [--chains TXT] [--out DIR] [--dump-edges N] [--seed N]"

netlist=build/pcu_chan/6_final.v
chains=build/pcu_chan/scan_chains.txt
out=build/checks/ir_shift/pcu_chan
dump_edges=200
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --dump-edges) dump_edges=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "SHIFT FAIL pcu_chan: $1" >&2
  exit 1
}

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  checks/chan_shift_tb.sv
  "$netlist"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sources[@]}" "$chains"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# chain lengths as stitched, to compare with those the bench finds
mapfile -t lengths < <(awk '$1 == "chain" { print $6 }' "$chains")
[ ${#lengths[@]} -eq 2 ] || fail "$chains gives ${#lengths[@]} chains, not 2"
longest=$(( (lengths[0] > lengths[1] ? lengths[0] : lengths[1]) + 64 ))

mkdir -p "$out"
rm -f "$out/shift.vcd" "$out/sim.log"

# As in the scan shift simulation: Icarus rejects the kit's ifnone arcs, and
# flop outputs get 0.1 ns so that a flop late in the unbalanced zero-delay
# clock tree does not sample its neighbour's new value.
sed -e '/^[[:space:]]*ifnone[[:space:]]*$/{N;/(\(pos\|neg\)edge/d}' \
    -e 's/buf (Q\(_N\)\?, int_fwire_IQ/buf #0.1 (Q\1, int_fwire_IQ/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
sources[2]=$out/sg13g2_stdcell.v

iverilog -g2012 -DFUNCTIONAL -s chan_shift_tb -o "$out/shift.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "compile error"
}

status=0
timeout 1800 vvp -n "$out/shift.vvp" +longest=$longest +dump_edges=$dump_edges +seed=$seed \
  +vcd="$out/shift.vcd" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain|SHIFT|[0-9]+ edges)' "$out/sim.log" || true
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^SHIFT PASS$' "$out/sim.log" || fail "the chains do not shift"
[ -s "$out/shift.vcd" ] || fail "no activity file written"

for chain in 0 1; do
  grep -q "^chain $chain: ${lengths[$chain]} flops$" "$out/sim.log" ||
    fail "chain $chain is not ${lengths[$chain]} flops long as $chains gives"
done
echo "SHIFT PASS pcu_chan: chains of ${lengths[0]} and ${lengths[1]} flops, $dump_edges edges in $out/shift.vcd"
