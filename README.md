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
GDS, and its recorded sign-off run passes 26 checks, among them DRC, LVS,
antennas, equivalence, gate-level simulation, hold, clocks and electrical
limits; it stays open on IR drop (0.69% and 0.75% against 0.6%) and on
setup at the slow corner (-0.039 ns on 10 endpoints). The top has a
clock tree that reaches the partitions and a global route without overflow,
but its detailed route did not converge, so it has no GDS and no whole
sign-off run. The RTL and the outline are frozen (see the plan). Every open
item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_pix` setup, `pcu_chan` | 8.695 ns, slack 0 | -0.039 ns slow, func (routed, extracted) | `signoff run signoff/pcu_chan.toml --record` |
| hold, `pcu_chan` | slack 0 at every corner | +0.017 ns (fast) | same |
| power, `pcu_chan`, workload | | 37.0 mW (typical) | same |
| setup, top | 8.695 ns | +0.056 ns after global routing (estimate) | run record *Top level: clock tree to the partitions and routing* |
| hold, top | slack 0 | -0.93 ns at the partitions' pixel inputs after global routing (estimate) | same |
| throughput `patch_cycles` | exactly 33 | 33 | bench, workload run |
| bench runs | all pass | 12 of 12 (top bench) at both levels, 10 of 10 (partition bench) | `make bench`, `make bench-chan` |
| gate-level runs | all pass | 24 of 24 `pcu_chan` final; 24 of 24 top clock-tree netlist | sign-off runs |
| coverage, lines and branches | 90% | 99.1% / 99.0% partition, passes at the top | same |
| mutants, `pcu_chan` | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (with the partition bench) | `make bench-chan` |
| IR drop, `pcu_chan`, functional | 0.6% | 0.69% VDD, 0.75% VSS at the chip's tap | `signoff run signoff/pcu_chan.toml` |
| IR drop, `pcu_chan`, shift at 1.25 times | 0.75% | 0.27% VDD, 0.35% VSS | `make check-ir-shift` |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | sign-off run |
| hold buffers | under 10% of cell area | 2.06% `pcu_chan` | `make check-hold-buffers` |
| TopMetal2 | none drawn (TM2.bR) | none in `pcu_chan` | `make check-tm2` |
| supply taps | five per rail on the centreline | pass on the top's clock-tree database | `make check-taps` |
| scan shift through every chain | passes | passes on the top's clock-tree netlist with the final partition (77,674 bits) | `tests/scan/run.sh` |
| divider from every state (R11) | settles in 5 cycles | 32 of 32 states on the placed top | `make scan-random` |
| flat utilization | 53% at the start | 48.7% synthesized, 51.3% placed (open) | plan, *Floorplan* |
| shift-group share | 25% per edge | at most 22.9% | run record *Scan stitching* |
| top: slack, IR, DRC, LVS, antennas | clean | not run (no detailed route) | |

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
Today it stops in the top's detailed routing.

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
  logic bands) and 0.039 ns of setup at the slow corner from the
  `cfg_enable` port, which the flow closes on its own nominal extraction. At the top:
  every check that needs a routed database.
- The top's detailed route stalled near 1,650 violations, mostly Metal4
  shorts at the partitions' south-edge pins and TopMetal1 spacing over the
  partitions.
- The partitions' clock pins are up to 0.5 ns later than the top's mean
  register arrival, because every group's tree starts about 2 ns after
  `clk_pix`; hold at the partitions' pixel inputs misses by up to 0.93 ns.
  The planned fix is a negative minimum input delay on the partition's
  pixel inputs, so that its own hold repair adds the delay.
- On the top's clock-tree netlist, 142 registers of the pending table
  (`u_pending.entry_header`) differ from the RTL in the sign-off command's
  comparison while they equal the synthesized netlist; not yet diagnosed.
  The crossing check reports 396 pixel-to-ring paths, which are chain links
  of shift group 4 through the scan data pins and still need a crossing
  entry.
- No ECO stage: a routed database read back into a new session gave the
  detailed router over 170,000 false faults, so repair after routing runs
  only inside the routing session (antenna rounds).
- The top in this session was built on partition views from an earlier
  build of the same day, with make told not to rebuild the partition; a
  clean build uses the final views.
- Flat timing and the port-skew check have run only without the top's
  parasitics (its clock-tree netlist, ideal top clocks), since the top has
  no extraction.
- Mutant survivors: at the top, an extra row read on one bank, the
  scan-enable hold on one merge-table write enable and the partitions'
  reset and start registers, which the top's run signal makes redundant;
  in the partition, a pointer value reachable only from a start without
  a sol word and two SRAM read-enable changes with identical port traces.
  At a release, where only the design's own bench counts, the partition
  reaches 66.7% of its mutants, below the 85% bar.
- The outline misses the 53% starting utilization and the 5:1 ratio
  (48.7% and 4.90:1); the derivation is in the plan.
