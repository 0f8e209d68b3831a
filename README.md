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

Release 1.3. Both levels give **SIGNOFF PASS** in the sign-off command.
Every own check passes except `make check-views`, the new check of the
partition's timing views against flat timing, which fails on one pin's
output hold at the slow corner by 0.001 ns over its limit (see the
weaknesses).

The release 1.3 build is a clean checkout of commit 5bf2311, built by
`make signoff THREADS=8 SIGNOFF_ARGS=--record`. On this machine, with a
development run of the top beside it for its first 40 minutes, the
partition took 28 minutes to its views, the top 40 minutes to GDS, the
partition's sign-off run 12 minutes and the top's 36 (its DRC 35), and the
own checks 55 minutes, 169 minutes in all. It ended with exit status 2
because of that one check. The 136 minutes given for release 1.2 were one
such build with other runs beside it; a later clean build of release 1.2
took 244 minutes. After the build, `signoff run signoff/NAME.toml
--release` gave SIGNOFF PASS at both levels (28 and 30 checks passed), and
`make handoff` built the views from it. The files of this commit are those
of 5bf2311 apart from the run records, the documents, the pending list and
the layout pictures. The die is
6,171.36 x 1,239.84 um (4.98:1, 7.651 mm2), 52.3% of the core utilized at
synthesis.

The partition `pcu_chan` is **signed off**: in the release 1.3 build its
recorded run gives SIGNOFF PASS with 27 checks passed, and its release
run SIGNOFF PASS with 28. It meets setup by
0.527 ns and hold by 0.033 ns at every corner and mode, IR drop of 0.516%
(VDD) and 0.542% (VSS) against 0.6% at the full-load workload's 43.0 mW,
and is clean in DRC, LVS and antennas. Its bench has 12 runs, with 100% of
lines and branches and 28 of 30 mutants caught (20 of 20 in control
logic); the other two are proved equivalent at its ports in functional
mode. Its final database and netlist are byte for byte those of releases
1.0 to 1.2. Its timing views are new: each is written at its corner's own
parasitics, with the 5% derates in its input setup checks.

The top `fenugreek_pcu` is **signed off**: in the release 1.3 build its
recorded run gives SIGNOFF PASS with 29 checks passed, and its release run
SIGNOFF PASS with 30: DRC, LVS, antennas,
electrical, clocks, IR drop (0.666% and 0.690% against 1.0%), setup
(+0.179 ns func, +1.721 ns shift and capture) and hold (+0.074 ns) in
every mode and corner, equivalence, gate-level simulation and the outline
goals. Setup rose from +0.080 ns in release 1.2, with the new views and an
ECO that keeps 0.3 ns of setup.

## Targets and results

Figures are from the release 1.3 build (commit 5bf2311): the sign-off
command's recorded runs (`signoff run signoff/NAME.toml --record`), its
release runs (`--release`, after the build) and the own checks that
`make signoff` runs. `runs/signoff.csv` holds the recorded figures, and
the results document gives every mode and corner and the cells by class.

| Target | Limit | Measured | Run |
|---|---|---|---|
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 7.651 mm2, 52.3% of the core at synthesis | top, goals |
| cells as placed | about 77,000 and 20 SRAMs (plan) | 96,955 standard cells (4 x 17,010 + 28,915) and 20 SRAMs, 26% over the plan; 69,323 at synthesis | results document (cell count) |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.527 ns (capture, slow); +0.630 ns (func, slow) | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.033 ns (shift and capture, fast); +0.116 ns (func, fast) | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.516% VDD, 0.542% VSS at 43.0 mW | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 12 of 12 runs, 100% / 100%, 93.3% and 100% | partition, `--release` |
| bench, coverage, mutants, top release bars | 85% and 70% of mutants, 90% coverage | 12 runs, 99.4% / 99.2%, 86.7% and 95% | top, `--release` |
| mutant survivors | a test, or a proof where no port can differ | 2 caught by new runs, 5 proved equivalent in functional mode, 2 open (top 10 and 17) | `make mutant-proofs`: 5 proofs pass, 5 controls fail as required |
| setup, top | slack 0 at 8.695 ns | +0.179 ns (func, slow); +1.721 ns (shift and capture, slow) | top |
| hold, top | slack 0 | +0.074 ns (shift and capture, fast); +0.110 ns (func, fast) | top |
| IR drop, top, functional | 1.0% | 0.666% VDD, 0.690% VSS (partitions by their Liberty power, an estimate) | top |
| DRC, LVS, antennas, top | clean | clean (0 nets over the antenna ratio) | top |
| electrical, top | every switching port buffered; Liberty limits | no slew, capacitance or fanout miss | top |
| clock-pin slew, top | 150 ps at typical | 90.7 ps worst | top |
| port budgets and port skew (sign-off) | 0.5 ns | 0.390 ns | top |
| partition views against flat timing | 0.1 ns of optimism per boundary class and pin, 0.05 ns on insertion | **fails** on one pin: output hold of `u_chan0/row_data[44]` at slow reads 0.101 ns better through the view (class worst +0.036 ns). Passes everywhere else: input setup +0.051 ns, input hold +0.050 ns, output setup +0.004 ns, output hold +0.036 ns at fast, insertion within 0.027 ns | `make check-views` |
| throughput `patch_cycles` | exactly 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 24 of 24 partition, 24 of 24 top | both |
| hold buffers | under 10% of cell area | 1.06% `pcu_chan`, 3.03% top | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.181% VDD, 0.199% VSS partition; 0.246% VDD, 0.284% VSS top | `make check-ir-shift` |
| TopMetal2 | none drawn | none in either GDS | `make check-tm2` |
| supply taps | five per rail on the centreline | pass at both levels | `make check-taps` |
| scan shift through every chain | passes | passes on the final netlists (88,354 bits) | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 states in each of three seeded runs, at most 4 cycles | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | `make fourstate` |
| flat timing | slack 0 | every mode and corner met: setup +0.179 ns (func, slow), hold +0.074 ns (shift and capture, fast) | `make flat-timing` |
| port-register skew across the levels | 500 ps (func) | pass in every mode at slow and fast (worst 0.483 ns, func, slow) | `make check-port-skew` |
| shift-group share | 25% per edge | at most 23.0% | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release 1.3 build.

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

`signoff/pending` holds one row, the own check `check-views`, which the
sign-off command does not read. The items below are weaknesses, named so
that they are not mistaken for margins.

- Partition views, a listed miss. A view has one clock-to-output arc,
  from the longest path, which the top derates by 0.95 for hold, so output
  hold reads better through the views than flat: by 0.101 ns on
  `u_chan0/row_data[44]` at the slow corner in the release 1.3 build
  (flat hold slack 0.373 ns or more on that class), which fails
  `make check-views` against its 0.1 ns limit, and by 0.036 ns at the fast
  corner. On release 1.2's layout the same views read 0.092 ns. Writing
  min arcs of the outputs was tried and dropped, because the timer then
  read the outputs' setup 0.10 ns better than flat. The views' hold checks are left without the 5%
  derates (derated, they put delay cells into the north row and global
  routing overflowed), and read up to 0.05 ns better than flat at the fast
  corner. Paths from the top's ports are not compared, since the port
  budgets count from a register that differs between the two sessions;
  flat timing covers them.
- Pixel input hold. The nets from the pixel ports into the partitions are
  kept out of the flow's hold repair, since the north row has no room for
  delay cells; their hold rests on the partitions' clock lead and is
  judged by sign-off (+0.074 ns or more at the fast corner in every mode)
  and by flat timing.
- Top setup. The worst paths run from the merge unit's compare logic in
  the band between the merge tables to queue registers in both logic
  columns, 7 of the 20 worst across the SRAM column. Moving those
  registers to one side, or a copy of the select driver for each column,
  was not tried. The ECO's buffer move runs again but found no buffer to
  insert.
- The partition keeps one run of VDD rails fed from one side for 26.6 um
  (beside its SRAMs), beyond the 23.2 um to which the top's straps at the
  row ends hold every rail of the top; a strap there has no room beside
  the other net's 15 um strap. Its IR passes in both modes.
- The outer channels' bus pipeline registers are placed by the
  timing-driven placer, not held to the plan's regions (see the
  specification); setup is met.
- Mutants. Two top survivors stay open: channel 1's reset synchronizer
  stage stuck at 1 (by reasoning the channel clears itself within two
  cycles, not proved) and the merge table's write enable in shift (it
  shows only when a capture runs on across a shift without a reset, which
  the specification does not define). Five other survivors are proved
  equivalent at the ports in functional mode only: the proofs do not
  cover scan shift.
- The bench cannot observe the SRAMs' pins (the sign-off command's design
  check rejects a checker bound to the kit macro), so the SRAM access
  schedule is shown by the proofs and not by a bench run.
