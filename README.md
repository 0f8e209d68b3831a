# Fenugreek-PCU

Fenugreek-PCU is the four-channel defect patch capture block of a wafer
inspector, in IHP SG13G2 at 115 MHz. Each of four pixel channels (one
brightfield, three darkfield) streams eight 8-bit pixels a cycle into its
own hardened partition, `pcu_chan`, which buffers sixteen lines in four
SRAMs, reads them back at a programmed line and pixel offset so that all
channels see the same wafer point, and flags pixels whose horizontal
high-pass magnitude exceeds a threshold. The top, `fenugreek_pcu`, merges
the four channels' flags into one record per defect event, waits until the
event's 8 x 8 window has arrived, cuts the window from all four line
buffers and sends it as a 33-word packet on a 64-bit valid/ready link. It
is configured over a register ring and has staggered scan shift clocks for
five shift groups.

![the routed partition pcu_chan](runs/pcu_chan_routed.png)

The block is **not signed off**. The partition `pcu_chan` is routed to
GDS and its first whole sign-off run passes DRC, LVS, IR, equivalence,
gate-level simulation and the bench, and fails antenna, setup slack,
clock-pin slew and electrical limits. The top is placed and scan-stitched
in trial, and its clock tree and routing are the next work. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_pix` setup, `pcu_chan` | 8.695 ns, slack 0 | -0.594 ns slow, func (routed, extracted) | `signoff run signoff/pcu_chan.toml` |
| hold, `pcu_chan` | slack 0 at every corner | +0.025 ns (fast, shift) | same |
| `clk_pix` setup, top | 8.695 ns | +0.134 ns, placed on the routed partition's view, ideal clocks (estimate) | `make top-report THREADS=8` |
| throughput `patch_cycles` | exactly 33 | 33 | bench, workload run |
| bench runs | all pass | 12 of 12 (top bench) at both levels, 10 of 10 (partition bench) | `make bench`, `make bench-chan` |
| coverage, lines and branches | 90% | passes at both levels (partition 99.1% / 99.0%) | same |
| mutants, top | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `make bench` |
| mutants, `pcu_chan` | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (with the partition bench) | `make bench-chan` |
| cells, `pcu_chan` | 32,000 | 11,743 synthesized, 16,750 placed | `signoff run signoff/pcu_chan.toml` |
| cells, top | 26,000 | 18,955 synthesized (`PENDING_ENTRIES` = 8) | run record *Placement of both levels* |
| IR drop, `pcu_chan` | 0.6% | 0.97% VDD, 1.02% VSS fed at the centre tap alone (open); 0.052% fed at every TopMetal1 pin | `signoff run signoff/pcu_chan.toml` |
| DRC and LVS, `pcu_chan` | clean | clean | same |
| antennas, `pcu_chan` | none | 49 nets (open) | same |
| hold buffers, `pcu_chan` | under 10% of cell area | 4.47% | run record *Partition routed* |
| flat utilization | 53% at the start | 51.3% placed | `make top-check` |
| shift-group share | 25% per edge | at most 22.9% (stitched chains) | run record *Scan stitching* |
| top: hold, IR, DRC, LVS, antennas | clean | not yet run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches |
| `model/` | Python reference model, test scenes and the model's self-tests |
| `tests/cases/` | case files written by `model/pcu_cases.py` (generated, committed) |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`) |
| `flow/` | yosys and OpenROAD stages, OpenDB scripts, `flow.mk` |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, layout pictures, report excerpts |

## Tools

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy and pytest, and
the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow platform under
`$FLOW_HOME/platforms/ihp-sg13g2` (read in place, nothing copied).

## Test

CI runs `.ci/run`, which installs pytest and calls

    make test

This runs the model's self-tests, checks that the committed case files are
those the model writes, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, builds the partition through
placement, runs the sign-off command's early constraint checks on the
placed partition and the synthesized top, and runs the floorplan check.

The stages of each level can be run one by one, for example
`make chan-place` or `make top-place`; each stage saves a database under
`build/` and reruns only when the content of its inputs changes.

`make signoff` rebuilds both levels to GDS and runs the sign-off command
on each, then the project's own checks. It stops today at the top's
clock tree, which does not yet reach the partitions' clock pins.

## Open items and known weaknesses

- Everything in `signoff/pending`: the partition's antenna, setup,
  clock-slew and electrical misses, and every check of the top, which
  is not routed yet.
- Fed at the chip's centre tap alone, the partition drops 0.97% (VDD)
  and 1.02% (VSS) against 0.6%: its TopMetal1 straps are joined east-west
  only by the Metal1 rails over the logic, since the Metal5 straps there
  were dropped when the grid generator stopped on them.
- Mutant survivors: at the top, an extra row read on one bank, the
  scan-enable hold on one merge-table write enable and the partitions'
  reset and start registers, which the top's run signal makes redundant;
  in the partition, a pointer value reachable only from a start without
  a sol word and two SRAM read-enable changes with identical port traces.
  At a release, where only the design's own bench counts, the partition
  reaches 66.7% of its mutants, below the 85% bar.
- The scan shift simulation and the flat timing script have run only on
  stitched copies of placed netlists, not on final netlists with
  parasitics. The divider's start from a random state (review item R11)
  is not simulated: a four-state simulation cannot show it.
- The top's south band is now about 120 um high, which leaves less Metal5
  for the top's east-west supply than the plan assumed; the top's IR run
  must confirm it.
