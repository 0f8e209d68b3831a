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

Release 1.5. Both levels give **SIGNOFF PASS** in the sign-off command,
recorded and at the release bars. A write of `CONTROL.enable` low now
reaches the capture control however soon `enable` is set again, so a stop
request is never lost, and `make flat-timing` fails on a negative slack.
At the full-load workload the partition takes 35.99 mW and the block
183.56 mW. One own check fails and is listed in `signoff/pending`:
`make check-views` (see the weaknesses).

The release 1.5 build began as a clean checkout of commit 384e701, built
by `make signoff THREADS=8 SIGNOFF_ARGS=--record`. Its partition is that
of release 1.4, stage for stage; the top was laid out again from
synthesis with the new RTL. Its first sign-off run and own checks found
three top misses that came from the ECO, and commits 1d35bd6, 03fd162 and
bf1d0b0 were pulled in, the last two into a fresh checkout of 03fd162
that took over the build folder. Each time only the stages whose inputs
changed ran again (the ECO of both levels, whose partition result came
out the same, and the top's later stages), and `make signoff` ran in full
on the result, where it fails only on `check-views` (see the release 1.5
run record).
`signoff run signoff/NAME.toml --release` ran afterwards on the same
build, and `make handoff` built the views from it. On this machine the
partition took about 27 minutes to its views, the top about 30 minutes to
GDS and 15 minutes for an ECO rerun, the partition's sign-off run
8 minutes and the top's 40, and the own checks about 40 minutes.
The files of this commit are those of bf1d0b0 apart from the run records,
the documents, the results document and its generator (`flow/results.py`),
and the layout pictures. The die is
6,171.36 x 1,239.84 um (4.98:1, 7.651 mm2), 52.3% of the core utilized at
synthesis.

The partition `pcu_chan` is **signed off**: in the release 1.5 build its
recorded run gives SIGNOFF PASS with 27 checks passed, and its release
run SIGNOFF PASS with 28. It meets setup by 0.632 ns and hold by 0.109 ns
at every corner and mode, IR drop of 0.403% (VDD) and 0.426% (VSS)
against 0.6% at the workload's 35.99 mW, and is clean in DRC, LVS and
antennas. Its bench has 12 runs, with 100% of lines and branches and 28 of
30 mutants caught (20 of 20 in control logic); the other two are proved
equivalent at its ports in functional mode. Its RTL is that of release
1.3.

The top `fenugreek_pcu` is **signed off**: in the release 1.5 build its
recorded run gives SIGNOFF PASS with 29 checks passed, and its release run
SIGNOFF PASS with 30: DRC, LVS, antennas, electrical, clocks, IR drop
(0.473% and 0.514% against 1.0%), setup (+0.243 ns func, +1.689 ns shift
and capture) and hold (+0.071 ns) in every mode and corner, equivalence,
gate-level simulation and the outline goals. Clock gates for its idle
register groups are on the branch `clock-gates`, not in this release.

## Targets and results

Figures are from the release 1.5 build: the sign-off command's recorded
runs (`signoff run signoff/NAME.toml --record`), its release runs
(`--release`, after the build) and the own checks that `make signoff`
runs. `runs/signoff.csv` holds the recorded figures, and the results
document gives every mode and corner, the power by group and the cells by
class. Release 1.4's figures are those of its own build (commit 28c6638).

| Target | Limit | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|---|
| power, `pcu_chan`, at the workload | 36.5 mW (15% below release 1.3) | 35.99 mW | 35.99 mW (same layout) | partition, power |
| power, `fenugreek_pcu`, at the workload | 193 mW (15% below release 1.3) | 183.50 mW | 183.56 mW (worse by 0.06 mW, see below) | top, power |
| clock network power | none | 3.64 mW partition, 12.86 mW top | 3.64 mW, 12.93 mW | partition and top, power |
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 52.3% | unchanged | top, goals |
| cells as placed | about 77,000 and 20 SRAMs (plan) | 86,569 standard cells (4 x 15,147 + 25,981) and 20 SRAMs | 86,488 standard cells (4 x 15,147 + 25,900) and 20 SRAMs, 12% over the plan | results document (cell count) |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.632 ns (capture, slow); +0.669 ns (func, slow) | unchanged | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.109 ns (func and capture, fast) | unchanged | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.403% VDD, 0.426% VSS | unchanged | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 100% / 100%, 93.3% and 100% | unchanged (same RTL) | partition, `--release` |
| bench, coverage, mutants, top release bars | 85% and 70% of mutants, 90% coverage | 99.4% / 99.2%, 86.7% and 95% | 99.4% / 99.2%, 86.7% and 95% | top, `--release` |
| mutant survivors | a test, or a proof where no port can differ | 5 proved, 2 open | unchanged | `make mutant-proofs` |
| setup, top | slack 0 at 8.695 ns | +0.197 ns func, +1.391 ns shift and capture | +0.243 ns func, +1.689 ns shift and capture (slow) | top |
| hold, top | slack 0 | +0.074 ns (shift and capture, fast); +0.086 ns (func, fast) | +0.071 ns (shift and capture, fast, worse by 3 ps, see below); +0.087 ns (func, fast) | top |
| IR drop, top, functional | 1.0% | 0.541% VDD, 0.523% VSS | 0.473% VDD, 0.514% VSS | top |
| DRC, LVS, antennas, top | clean | clean | clean | top |
| electrical, top | every switching port buffered; Liberty limits | no miss | no miss | top |
| clock-pin slew at typical | 150 ps | 106.8 ps partition, 111.5 ps top | 106.8 ps, 109.0 ps | partition and top |
| clock-pin slew at slow (own reading) | none | 170.1 ps partition, 177.0 ps top | 170.1 ps partition; top not read | an sta session with the slow SPEF |
| port budgets and port skew (sign-off) | 0.5 ns | 0.342 ns | 0.284 ns | top |
| partition views against flat timing | 0.1 ns per class and pin, 0.05 ns on insertion | **fails**: input hold of `u_chan3/cut_x[2]` at slow 0.123 ns better through the views, channel 3 insertion at slow 0.055 ns short; output hold and every other class pass | **fails**: input hold of `u_chan1/cut_line[3]` at slow 0.126 ns better through the views, channel 1 insertion at slow 0.061 ns short and channel 0 0.051 ns; output hold and every other class pass | `make check-views` |
| throughput `patch_cycles` | exactly 33 | 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 24 and 24 | 24 and 24 | both |
| hold buffers | under 10% of cell area | 1.25% `pcu_chan`, 3.93% top | 1.25%, 3.76% | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.190% / 0.163% partition, 0.245% / 0.260% top (x1.25) | 0.190% VDD / 0.163% VSS partition, 0.213% / 0.232% top (x1.25) | `make check-ir-shift` |
| TopMetal2 | none drawn | none | none | `make check-tm2` |
| supply taps | five per rail on the centreline | pass | pass | `make check-taps` |
| scan shift through every chain | passes | 88,354 bits | 88,358 bits (one flop more) | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 in each of three seeds, at most 4 | 32 of 32 in each of three seeds, at most 4 | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | passes | `make fourstate` |
| flat timing | slack 0 in every mode and corner; the target fails otherwise | setup +0.197 ns (func, slow), hold +0.074 ns (every mode, fast) | setup +0.243 ns (func, slow), hold +0.076 ns (func, fast) | `make flat-timing` |
| port-register skew across the levels | 500 ps (func) | 0.423 ns (func, slow) | 0.422 ns (func, slow); passes in every mode at slow and fast | `make check-port-skew` |
| shift-group share | 25% per edge | at most 23.0% | at most 23.0% (unchanged) | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release 1.5 build.

The top's power rose by 0.06 mW and its clock network by 0.07 mW because
the ECO now delays 19 early port registers with `sg13g2_buf_2` stages on
their clocks. The top's worst hold path in the test modes at the fast
corner runs from the pixel input `pix3_valid` into `u_chan3`; its slack
rests on the partition's clock lead, which the ECO sets again on each
build, and came 3 ps lower than in release 1.4.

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
`make release-pictures` copies them under `runs/`. `make power-record`
splits a build's sign-off power by group, unit and cell class and walks
its clock trees by level, and `make workload-record` simulates the
workload run of each level's RTL and counts each register group's loads
and each SRAM's accesses.

The project's own checks cover what the sign-off command does not measure:
TopMetal2 shapes (the kit's TM2.bR itself is in the DRC deck that the
sign-off command runs), hold-buffer area, the supply taps of both levels,
static IR in scan shift from a gate-level shift simulation, port-register
skew across the levels, flat timing of both levels in sta (`make flat-timing`
fails on a negative setup or hold slack in any mode and corner, or on a
missing summary), the partition's
timing views against flat timing on every boundary class (`check-views`,
0.1 ns, seen to fail on the nominal views of release 1.2), equivalence
proofs of the mutants that no bench can observe (`mutant-proofs`), a scan
shift simulation through every chain and a four-state simulation after
reset. Each was seen to fail on a bad input. The SDC sets no clock-path slew
limit, so no own clock-slew check applies.

## Open items and known weaknesses

`signoff/pending` holds one row, the own check `check-views`, which the
sign-off command does not read; its figures are those of the release 1.5
build. The items below are weaknesses, named so that they are not
mistaken for margins.

- Partition clock leads and port registers. The clock-tree stage sets
  each partition's lead and rehangs early port registers on placement
  parasitics, and routed the lead came out about 0.65 ns at the slow
  corner against 0.3 ns, and some port registers over 0.5 ns early. The
  top's ECO sets both again on routed parasitics: the lead at 0.1 ns
  (5 to 10 delay stages a partition) and 2 to 4 `sg13g2_buf_2` stages on
  the clock of each top register on a port path that sits more than
  0.3 ns early (19 registers in the release 1.5 build). The worst
  port-register skew is then 0.422 ns (func, slow). The ECO keeps its own copy of the
  port-register search, which differs from the clock-tree stage's (it
  follows any logic, and includes the partitions' pins), so the two can
  disagree on which registers count. A change to the tree needs
  `make check-port-skew` on the routed build.
- Partition views, a listed miss. A view's hold checks are written
  without the 5% derates (derated, they put delay cells into the north row
  and global routing overflowed in release 1.3), so input hold reads better
  through the views than flat: by 0.126 ns on `u_chan1/cut_line[3]` at the
  slow corner in the release 1.5 build, against 0.1 ns. A view also has one
  insertion for all four instances, and the registers of channels 1 and 0
  sit 0.061 ns and 0.051 ns later than it at the slow corner, against
  0.05 ns. The flat insertions of the four instances differ by up to
  0.016 ns with the lead stages before each clock pin (not traced
  further). Output hold passes, with 0.001 ns to spare at slow and
  0.035 ns at fast. A view has one clock-to-output arc, from the
  longest path. Paths from the top's ports are not compared, since the
  port budgets count from a register that differs between the two
  sessions; flat timing covers them.
- The stop-request test of `config_traffic` tries each gap of 0 to 4
  ring cycles between the two writes at one timing only, so it does not
  cover every position of the writes in the transfer round. A stop request
  between lines, a common sol within three cycles of a stop and an error
  while a stop is pending are specified but not tested.
- Clock gating is open. The top's idle groups (1.3% to 8% of cycles) are
  gated on the branch `clock-gates`, but there the top's drawn mutants fall
  to 25 of 30: the inverted clock of a pending entry's gate changes no
  port, and the sign-off command cannot prove it. Its estimated saving is
  4 to 5 mW; no layout of it was run. The partition's registers load in
  most cycles and were not gated.
- The clock trees are slower than in release 1.3: clock-pin slew at
  typical is 106.8 ps in the partition and 109.0 ps at the top (46.6 ps
  and 90.7 ps in release 1.3), 170 ps in the partition at the slow corner
  (177 ps at the top in release 1.4; not read for release 1.5), within the
  150 ps limit at typical. The leaves are `sg13g2_buf_2` and the trunk
  `sg13g2_buf_4`, which is where the power went. Insertion rose with them,
  and the top's hold buffers rose from 3.03% of its cell area in release
  1.3 to 3.76%.
- The partition keeps its 400 um length limit in the routing stage's
  repair, 944 buffers on 605 nets and about 0.5 mW. Three repairs at the
  cause (a capacitance margin alone, a 700 um limit, a halved limit on the
  drivers at the SRAMs) left the line buffer's read-data registers up to
  0.33 pF against 0.30 pF after detailed routing, or did not route.
- Clock nets have no non-default rule: the measured gain was about
  0.25 mW in a partition, and the rule on every clock net overflowed its
  global route.
- Pixel input hold. The nets from the pixel ports into the partitions are
  kept out of the flow's hold repair, since the north row has no room for
  delay cells; their hold rests on the partitions' clock lead and is
  judged by sign-off (+0.071 ns from `pix3_valid` at the fast corner in
  the test modes in the release 1.5 build) and by flat timing.
- Top setup. The worst paths run from the merge unit's compare logic in
  the band between the merge tables to queue registers in both logic
  columns, 7 of the 20 worst across the SRAM column in release 1.3. In
  release 1.5 the worst, at +0.243 ns, runs from `u_merge.record_peak[22]`
  to `u_merge.queue_entry[1][4]`; the other paths were not read again.
  Moving those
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
  schedule is shown by the proofs and by `make workload-record`'s count of
  selections against needed accesses (equal at both levels), not by a
  bench run.
