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

![the routed top fenugreek_pcu](runs/fenugreek_pcu_routed.png)

The block is **not signed off**. Both levels are routed to GDS and have a
whole sign-off run each, recorded in `runs/signoff.csv`. The partition
`pcu_chan` passes 26 checks, among them DRC, LVS, antennas, equivalence,
the comparison with the RTL, gate-level simulation, setup, clocks and
electrical limits; it stays open on IR drop (0.735% and 0.752% against
0.6%) and on one SRAM data input that misses hold by 0.004 ns at the slow
corner. The top's run gives SIGNOFF OPEN with 19 checks passed, among
them LVS, equivalence and the RTL comparison on every register, gate-level
simulation, the bench, coverage, mutants, placement, grid, crossings and
the power figures; it stays open on setup (-1.121 ns), hold, DRC (13
TopMetal1 spacing faults), antennas (132 nets), clock slew,
slew and capacitance on a few long nets, the IR check (which cannot place
the taps on the partitions) and port skew. The RTL and the outline are
frozen (see the plan). Every open item stands in `signoff/pending` with its
figure and cause.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_pix` setup, `pcu_chan` | 8.695 ns, slack 0 | +0.319 ns (slow, routed, extracted) | `signoff run signoff/pcu_chan.toml --record` |
| hold, `pcu_chan` | slack 0 at every corner | -0.004 ns (slow, one SRAM input) | same |
| power, `pcu_chan`, workload | | 36.7 mW (typical) | same |
| setup, top | 8.695 ns, slack 0 | -1.121 ns (slow, func) | `signoff run signoff/fenugreek_pcu.toml --record` |
| hold, top | slack 0 | -0.032 ns (fast, func, pixel inputs); -0.771 ns (slow, shift and capture, ring to group 4) | same |
| throughput `patch_cycles` | exactly 33 | 33 | bench, workload run |
| bench runs | all pass | 12 of 12 (top bench) at both levels, 10 of 10 (partition bench) | `make bench`, `make bench-chan` |
| gate-level runs | all pass | 24 of 24 at each level, final netlists | sign-off runs |
| coverage, lines and branches | 90% | 99.1% / 99.0% partition, passes at the top | same |
| mutants, `pcu_chan` | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (with the partition bench) | `make bench-chan` |
| IR drop, `pcu_chan`, functional | 0.6% | 0.735% VDD, 0.752% VSS at the chip's tap | `signoff run signoff/pcu_chan.toml` |
| IR drop, `pcu_chan`, shift at 1.25 times | 0.75% | 0.398% VDD, 0.344% VSS | `make check-ir-shift` |
| IR drop, top, shift at 1.25 times | 1.25% | 0.263% VDD, 0.379% VSS | `make check-ir-shift` |
| IR drop, top, functional | 1.0% | not measured (the sign-off command cannot place the taps) | sign-off run |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | sign-off run |
| DRC, top | clean | 13 TM1.b (TopMetal1 spacing) | sign-off run |
| LVS, top | clean | clean (partitions and SRAMs as black boxes) | sign-off run |
| antennas, top | clean | 132 nets | sign-off run |
| hold buffers | under 10% of cell area | 1.13% `pcu_chan`, 4.37% top | `make check-hold-buffers` |
| TopMetal2 | none drawn (TM2.bR) | none in either GDS | `make check-tm2` |
| supply taps | five per rail on the centreline | pass at both levels | `make check-taps` |
| scan shift through every chain | passes | passes on the final netlists (88,354 bits) | `make scan-sim` |
| divider from every state (R11) | settles in 5 cycles | 32 of 32 states in each of three seeded runs, at most 4 cycles, final netlists | `make scan-random` |
| flat timing | slack 0 | setup -1.121 ns, hold -0.771 ns (shift) | `make flat-timing`, `runs/flat_timing_routed.txt` |
| port-register skew | 500 ps (func) | +1.045 ns (slow), +0.760 ns (fast); shift and capture pass | `make check-port-skew` |
| flat utilization | 53% at the start | 48.7% synthesized, 51.3% placed (open) | plan, *Floorplan* |
| shift-group share | 25% per edge | at most 23.0% | run record *Scan stitching* |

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

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each and then the project's own checks (`scan-sim`, `scan-random`,
`flat-timing`, `fourstate`, `check-physical`, `check-port-skew`); it
succeeds only with SIGNOFF PASS at both levels and every check passing.
Today it builds both levels to GDS and fails on the open items below.

The project's own checks cover what the sign-off command does not measure:
TopMetal2 shapes (the kit's TM2.bR itself is in the DRC deck that the
sign-off command runs), hold-buffer area, the supply taps of both levels,
static IR in scan shift from a gate-level shift simulation, port-register
skew across the levels, flat timing of both levels in sta, a scan shift
simulation through every chain and a four-state simulation after reset.
Each was seen to fail on a bad input. The SDC sets no clock-path slew
limit, so no own clock-slew check applies.

## Open items and known weaknesses

- Everything in `signoff/pending`. At the partition: IR drop (the logic
  column is joined to the SRAM region only by the Metal5 straps in the two
  logic bands) and one SRAM data input 0.004 ns short of hold at the slow
  corner.
- At the top, setup misses by up to 1.121 ns on wires of about 2 mm from
  the channel pipelines into the merge unit, since the top splits no long
  wire (a buffer over a partition finds no row). The partitions' registers
  arrive about 0.68 ns before the top's mean, which fails the port-skew
  check in functional mode. The tree builder takes each partition pin's
  insertion from the view's clock-tree path arcs (0.95 to 1.74 ns around a
  mean of 1.43 ns); the cause of the gap was not examined.
- The top keeps 132 nets over the antenna ratio: its antenna rounds after
  detailed routing did not converge (Metal4 shorts), so the stage keeps the
  clean detailed route. Sign-off's DRC finds 13 TopMetal1 spacing faults
  over the centre SRAMs that the router did not report.
- The sign-off command's IR check cannot place the chip's taps on the
  partitions, which lie on the partitions' own TopMetal1 pins; the top
  draws no TopMetal1 over the partitions. The top's functional and shift IR
  are therefore not measured.
- The eight partition `scan_in` pins differ from the RTL in equivalence,
  because stitching puts each group's top flops ahead of its partition.
  Putting the partition first on each chain would keep them as in the RTL.
- The test_mode net crosses the die unbuffered (5.9 ns slew), because
  repair leaves nets under case analysis alone; `scan_out` has no output
  delay in functional mode.
- No ECO stage: a routed database read back into a new session gave the
  detailed router over 170,000 false faults, so repair after routing runs
  only inside the routing session.
- Mutant survivors: at the top, an extra row read on one bank, the
  scan-enable hold on one merge-table write enable and the partitions'
  reset and start registers, which the top's run signal makes redundant;
  in the partition, a pointer value reachable only from a start without
  a sol word and two SRAM read-enable changes with identical port traces.
  At a release, where only the design's own bench counts, the partition
  reaches 66.7% of its mutants, below the 85% bar.
- The outline misses the 53% starting utilization and the 5:1 ratio
  (48.7% and 4.90:1); the derivation is in the plan.
