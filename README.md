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

Release 1.2. Both levels give **SIGNOFF PASS** in the sign-off command,
and every own check passes.

The release 1.2 build is a clean checkout of commit 9a53195, built by
`make signoff THREADS=8 SIGNOFF_ARGS=--record` in 136 minutes on this
machine, with other runs beside it. It ended with exit status 0: both levels SIGNOFF PASS and
every own check passed. After it, `signoff run signoff/NAME.toml
--release` gave SIGNOFF PASS at both levels. The files of this commit are
those of 9a53195 apart from the run records, the pending list and the
documents. The die is 6,171.36 x 1,239.84 um (4.98:1, 7.651 mm2), 52.3% of
the core utilized at synthesis.

The partition `pcu_chan` is **signed off**: in the release 1.2 build its
recorded run gives SIGNOFF PASS with 27 checks passed, and its release
run SIGNOFF PASS with 28, the own bench meeting the release bars (lines
99.1%, branches 99.0%, mutants 90% and 100%). It meets setup by 0.527 ns
and hold by 0.033 ns at every corner and mode, IR drop of 0.516% (VDD)
and 0.542% (VSS) against 0.6% at the full-load workload's 43.0 mW, and is
clean in DRC, LVS and antennas. Its final database, netlist and views are
byte for byte those of releases 1.0 and 1.1.

The top `fenugreek_pcu` is **signed off**: in the release 1.2 build its
recorded run gives SIGNOFF PASS with 29 checks passed, and its release run
SIGNOFF PASS with 30: DRC, LVS, antennas, electrical, clocks, IR drop
(0.656% and 0.705% against 1.0%), setup (+0.080 ns func, +1.407 ns shift
and capture) and hold (+0.055 ns) in every mode and corner, equivalence,
gate-level simulation and the outline goals. Its own checks pass too,
among them flat timing of both levels and the static IR drop in scan
shift (0.232% against 1.25% at 1.25 times; 1.716% in release 1.1), which
the straps at the row ends of commit 9a53195 closed.

## Targets and results

Figures are from the release 1.2 build (commit 9a53195): the sign-off
command's recorded runs (`signoff run signoff/NAME.toml --record`), its
release runs (`--release`, after the build) and the own checks that
`make signoff` runs. `runs/signoff.csv` holds the recorded figures, and
the results document gives every mode and corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 7.651 mm2, 52.3% of the core at synthesis | top, goals |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.527 ns (capture, slow); +0.630 ns (func, slow) | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.033 ns (shift and capture, fast); +0.132 ns (func, fast) | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.516% VDD, 0.542% VSS at 43.0 mW | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 11 of 11 runs, 99.1% / 99.0%, 90% and 100% | partition, `--release` |
| bench, coverage, mutants, top release bars | 85% and 70% of mutants, 90% coverage | 17 of 17 runs, 99.4% / 99.2%, 86.7% and 90% | top, `--release` |
| setup, top | slack 0 at 8.695 ns | +0.080 ns (func, slow); +1.407 ns (shift and capture, slow) | top |
| hold, top | slack 0 | +0.055 ns (capture, fast); +0.074 ns (func and shift, fast) | top |
| IR drop, top, functional | 1.0% | 0.656% VDD, 0.705% VSS (partitions by their Liberty power, an estimate) | top |
| DRC, LVS, antennas, top | clean | clean (0 nets over the antenna ratio) | top |
| electrical, top | every switching port buffered; Liberty limits | 264 pixel ports buffered in the north row; no slew, capacitance or fanout miss | top |
| clock-pin slew, top | 150 ps at typical | 91.8 ps worst | top |
| port budgets and port skew (sign-off) | 0.5 ns | 0.385 ns (func, slow) | top |
| throughput `patch_cycles` | exactly 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 22 of 22 partition, 24 of 24 top | both |
| hold buffers | under 10% of cell area | 1.06% `pcu_chan`, 3.21% top | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.181% VDD, 0.199% VSS partition; 0.232% VDD, 0.295% VSS top (release 1.1: 1.716% VDD) | `make check-ir-shift` |
| TopMetal2 | none drawn | none in either GDS | `make check-tm2` |
| supply taps | five per rail on the centreline | pass at both levels | `make check-taps` |
| scan shift through every chain | passes | passes on the final netlists (88,354 bits) | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 states in each of three seeded runs, at most 4 cycles | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | `make fourstate` |
| flat timing | slack 0 | every mode and corner met: setup +0.080 ns (func, slow), hold +0.054 ns (capture, fast) | `make flat-timing`, `runs/flat_timing_release.txt` |
| port-register skew across the levels | 500 ps (func) | pass in every mode at slow and fast (worst 0.482 ns, func, slow) | `make check-port-skew` |
| shift-group share | 25% per edge | at most 23.0% | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release 1.2 build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches |
| `model/` | Python reference model, test scenes and the model's self-tests |
| `tests/cases/` | case files written by `model/pcu_cases.py` (generated, committed) |
| `tests/mutant_proofs/` | equivalence proofs of the mutants that no bench can observe |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`) |
| `flow/` | yosys and OpenROAD stages, OpenDB scripts, `flow.mk` |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, layout pictures, report excerpts |

## Tools

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (the mutant
proofs), Python 3.11 with NumPy and pytest, and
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
`flat-timing`, `fourstate`, `check-physical`, `check-port-skew`,
`check-views`, `mutant-proofs`); it
succeeds only with SIGNOFF PASS at both levels and every check passing.
`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`,
and a later `signoff run signoff/NAME.toml --release` compares a release
with them. After it, `make handoff` builds the views for the chip top (see
the integration notes) into `build/handoff`, and `make results` writes the
results document from the sign-off reports and the own checks.
`make pictures` draws both levels from their final databases, and
`make release-pictures` copies them under `runs/`.

The project's own checks cover what the sign-off command does not measure:
TopMetal2 shapes (the kit's TM2.bR itself is in the DRC deck that the
sign-off command runs), hold-buffer area, the supply taps of both levels,
static IR in scan shift from a gate-level shift simulation, port-register
skew across the levels, flat timing of both levels in sta, the partition's
timing views against flat timing on every boundary class (`check-views`,
0.1 ns, seen to fail on the nominal views of release 1.2), equivalence
proofs of the mutants that no bench can observe (`mutant-proofs`), a scan
shift simulation through every chain and a four-state simulation after
reset. Each was seen to fail on a bad input. The SDC sets no clock-path slew
limit, so no own clock-slew check applies.

## Open items and known weaknesses

`signoff/pending` holds no row: in the release 1.2 build nothing that the
sign-off command or an own check judges fails. The items below are
weaknesses, named so that they are not mistaken for margins.

- Top setup margin. The top meets setup by +0.080 ns (func, slow, inside
  the merge unit) in the sign-off command and in flat timing; the ECO
  repairs towards 0.15 ns and stops there with sizing alone. Release 1.1
  read +0.141 ns on a layout without the straps at the row ends, whose
  via stacks moved some routes.
- The partitions' timing views are written on nominal parasitics, while
  sign-off times the slow corner with 1.12 times the capacitance. Against
  flat timing, the slow view's scan_en setup arc was about 0.3 ns short;
  a view written on scaled parasitics raised the arc by 0.095 ns (a trial,
  not in this release). Flat timing, which covers the gap, meets every
  mode and corner (setup +0.080 ns or more, hold +0.054 ns or more).
- The partition keeps one run of VDD rails fed from one side for 26.6 um
  (beside its SRAMs), beyond the 23.2 um to which the top's straps at the
  row ends now hold every rail of the top; a strap there has no room
  beside the other net's 15 um strap. Its IR passes in both modes (0.516%
  functional, 0.181% in shift at 1.25 times).
- The outer channels' bus pipeline registers are placed by the
  timing-driven placer, not held to the plan's regions (see the
  specification); setup is met.
- Mutant survivors at the partition (3 of 30): a pointer value reachable
  only from a start without a sol word, which the specification leaves
  undefined, and two SRAM read-enable changes whose port traces are
  identical. At the top, 4 of 30 mutants survive: the extra row read on
  one bank, the scan-enable hold on one merge-table write enable, and two
  partition resets (one channel's reset synchronizer stage and one
  partition's high-pass reset), which the top's run signal makes redundant;
  and 2 of 20 control mutants: one partition's start and one pixel
  input's configuration enable, each held at 1. Their causes were not
  traced further.
