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

![the routed top fenugreek_pcu](runs/fenugreek_pcu_release.png)

Release 1.1. Both levels give **SIGNOFF PASS** in the sign-off command;
one own check, the top's static IR drop in scan shift, misses its share,
so the block is not yet complete against every check.

The release 1.1 build is a clean checkout of commit 3a59649, built by
`make signoff THREADS=8 SIGNOFF_ARGS=--record` (148 minutes on this
machine, with other runs beside it). It ended with exit status 1: both
levels SIGNOFF PASS, and two own checks failed, flat timing (func, slow,
-0.175 ns) and the top's shift IR (1.716% against 1.25%). Commit 7c51368
then corrected the functional constraints (see below), and bb308f9 freed
the changed pin in one more place of the flow; the files of this commit
are those of bb308f9 apart from the run records, the pending list and the
documents. The die is 6,171.36 x 1,239.84 um (4.98:1,
7.651 mm2), 52.3% of the core utilized at synthesis.

The partition `pcu_chan` is **signed off**: in the release 1.1 build its
recorded run gives SIGNOFF PASS with 27 checks passed, and its release
run (`signoff run signoff/pcu_chan.toml --release`) SIGNOFF PASS with 28,
the own bench meeting the release bars (lines 99.1%, branches 99.0%,
mutants 90% and 100%). It meets setup by 0.527 ns and hold by 0.033 ns
at every corner and mode, IR drop of 0.516% (VDD) and 0.542% (VSS)
against 0.6% at the full-load workload's 43.0 mW, and is clean in DRC,
LVS and antennas. Its final DEF, netlist and views are byte for byte
those of release 1.0.

The top `fenugreek_pcu` gives **SIGNOFF PASS** with 29 checks passed in
the release 1.1 build's recorded run (commit 3a59649): DRC, LVS,
antennas, electrical, clocks, IR drop (0.771% and 0.702% against 1.0%),
setup (+0.141 ns func, +1.433 ns shift and capture) and hold (+0.061 ns)
in every mode and corner, equivalence, gate-level simulation and the
outline goals. With commit 7c51368's functional constraints, a recorded
run of the sign-off command on the same layout
(`signoff run signoff/fenugreek_pcu.toml --record --out ...`) gives
SIGNOFF PASS with 29 passed and the figures in the table below, and flat
timing passes in every mode and corner. The flow frees the changed pin after every read of the
constraints, so that it builds the same layout (see *Open items* for what
was compared). The top's shift IR check fails (described below and in
`signoff/pending`).

## Targets and results

Figures are from the release 1.1 build (commit 3a59649): the sign-off
command's recorded runs (`signoff run signoff/NAME.toml --record`) and the
own checks that `make signoff` runs. Rows marked 7c51368 come from runs on
the release 1.1 layout with commit 7c51368's constraints, after the build:
the top's recorded sign-off run, flat timing and the port-skew check.
`runs/signoff.csv` holds the recorded figures, and the results document
gives every mode and corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 7.651 mm2, 52.3% of the core at synthesis | top, goals |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.527 ns (capture, slow); +0.630 ns (func, slow) | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.033 ns (shift and capture, fast); +0.116 ns (func, fast) | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.516% VDD, 0.542% VSS at 43.0 mW | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 11 of 11 runs, 99.1% / 99.0%, 90% and 100% | partition, `--release` |
| bench, coverage, mutants, top release bars | 85% and 70% of mutants, 90% coverage | 17 of 17 runs, 99.4% / 99.2%, 86.7% and 90% | top, `--release`, 7c51368 |
| setup, top | slack 0 at 8.695 ns | +0.141 ns (func, slow); +1.433 ns (shift and capture, slow) | top, 7c51368 |
| hold, top | slack 0 | +0.061 ns (capture, fast); +0.074 ns (func, fast) | top, 7c51368 |
| IR drop, top, functional | 1.0% | 0.771% VDD, 0.702% VSS (partitions by their Liberty power, an estimate) | top |
| DRC, LVS, antennas, top | clean | clean (0 nets over the antenna ratio) | top |
| electrical, top | every switching port buffered; Liberty limits | 264 pixel ports buffered in the north row; no slew, capacitance or fanout miss | top |
| clock-pin slew, top | 150 ps at typical | 104.9 ps worst | top |
| port budgets and port skew (sign-off) | 0.5 ns | 0.377 ns (func, slow) | top |
| throughput `patch_cycles` | exactly 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 22 of 22 partition, 24 of 24 top | both |
| hold buffers | under 10% of cell area | 1.06% `pcu_chan`, 3.01% top | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.181% VDD, 0.199% VSS partition; **1.716% VDD**, 0.296% VSS top (miss) | `make check-ir-shift` |
| TopMetal2 | none drawn | none in either GDS | `make check-tm2` |
| supply taps | five per rail on the centreline | pass at both levels | `make check-taps` |
| scan shift through every chain | passes | passes on the final netlists (88,354 bits) | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 states in each of three seeded runs, at most 4 cycles | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | `make fourstate` |
| flat timing | slack 0 | 7c51368: setup +0.141 ns (func, slow), hold +0.060 ns (capture, fast), every mode met; 3a59649: setup -0.175 ns (func, slow, scan enable register to a partition's SRAM enable) | `make flat-timing`, `runs/flat_timing_release.txt` |
| port-register skew across the levels | 500 ps (func) | pass in every mode at slow and fast (worst 0.490 ns, func, slow) | `make check-port-skew`, 7c51368 |
| shift-group share | 25% per edge | at most 23.0% | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release 1.1 build;
"top, 7c51368" is the recorded top run on the same layout with commit
7c51368's constraints.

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
`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`,
and a later `signoff run signoff/NAME.toml --release` compares a release
with them. After it, `make handoff` builds the views for the chip top (see
the integration notes) into `build/handoff`, and `make results` writes the
results document from the sign-off reports and the own checks.

The project's own checks cover what the sign-off command does not measure:
TopMetal2 shapes (the kit's TM2.bR itself is in the DRC deck that the
sign-off command runs), hold-buffer area, the supply taps of both levels,
static IR in scan shift from a gate-level shift simulation, port-register
skew across the levels, flat timing of both levels in sta, a scan shift
simulation through every chain and a four-state simulation after reset.
Each was seen to fail on a bad input. The SDC sets no clock-path slew
limit, so no own clock-slew check applies.

## Open items and known weaknesses

Every item below is in `signoff/pending` with its figure and cause, or is
named here as a miss or a weakness.

- Top static IR in scan shift (own check): 1.716% on VDD at 1.25 times
  against the top's share of 1.25% (16.47 mV at 1.0 times; release 1.0
  read 0.348%). One Metal1 rail segment at the centre region's west edge
  (y = 483.84 um, x = 2,465 to 2,490 um) carries two size-16 clock
  buffers of the clk_pix delay chain up to 25 um west of the nearest VDD
  strap, and drops 12 mV more than the rails beside it. The fix (a strap
  or a second via column at the region's edge, or keeping the chain's
  buffers off one rail segment) has not been run.
- The release 1.1 build is of commit 3a59649. The functional constraints
  of 7c51368 (the scan enable register's output held at 0, as in shift)
  were judged on that build's layout, not by a clean build: a recorded
  top sign-off run, flat timing and the port-skew check. A clean build of
  7c51368 gave synthesis, floorplan, grid, placement and scan databases
  byte for byte those of release 1.1, but its clock-tree stage mirrored
  one clock buffer, since that stage read the constraints once more
  without freeing the pin. Commit bb308f9 frees it there too; its
  clock-tree stage, run on the same scan database, wrote a database byte
  for byte release 1.1's. The routing, ECO and final stages of this
  commit were not rerun; each frees the pin after reading the
  constraints.
- The partitions' timing views are written on nominal parasitics, while
  sign-off times the slow corner with 1.12 times the capacitance. Against
  flat timing, the slow view's scan_en setup arc was about 0.3 ns short;
  a view written on scaled parasitics raised the arc by 0.095 ns (a trial,
  not in this release). Flat timing, which covers the gap, meets every
  mode and corner (setup +0.141 ns or more, hold +0.060 ns or more).
- The outer channels' bus pipeline registers are placed by the
  timing-driven placer, not held to the plan's regions (see the
  specification); setup is met.
- Mutant survivors at the partition (3 of 30): a pointer value reachable
  only from a start without a sol word, which the specification leaves
  undefined, and two SRAM read-enable changes whose port traces are
  identical. At the top the survivors are the extra row read on one bank,
  the scan-enable hold on one merge-table write enable and the partitions'
  reset and start registers, which the top's run signal makes redundant.
- The top's release run (`signoff run signoff/fenugreek_pcu.toml
  --release`) was run on the release 1.1 layout with 7c51368's
  constraints, not in the build itself: SIGNOFF PASS with 30 passed (bench
  17 of 17, lines 99.4%, branches 99.2%, mutants 86.7% and 90%, recorded
  figures matched).
