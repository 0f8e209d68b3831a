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

Release 1.6. Both levels give **SIGNOFF PASS** in the sign-off command,
recorded and at the release bars. The layout now has an antenna diode
beside each SRAM input, and the partitions' diodes are kept beside their
pins and the gates they drive after every timing repair, so that the
antenna ratios hold in the GDS with the metal and gates inside the
macros counted (`make check-antenna`). At the full-load workload the
partition takes 36.00 mW and the block 184.05 mW. One own check fails
and is listed in `signoff/pending`: `make check-views` (see the
weaknesses).

The release 1.6 build began as an empty build folder on a new machine
and was built stage by stage with `make` at 8 threads: the partition at
commit c4482d0, the top at 6a8485b and its ECO again at 2b9202a and at
5d5a897 (the partition's stages ran again at each commit and gave the
same ECO database byte for byte). The sign-off command's recorded runs, its
release runs and the own checks ran on that build (see the release 1.6
run record). On this machine the partition took about 35 minutes from
synthesis to its views, the top about 45 minutes from synthesis to GDS
and 12 minutes for an ECO rerun, the partition's sign-off run 16 minutes
at 3 jobs and the top's 29 minutes, and the strict antenna check 4 and 12
minutes at 3 threads. The die is 6,171.36 x 1,239.84 um (4.98:1,
7.651 mm2), 52.3% of the core utilized at synthesis.

The partition `pcu_chan` is **signed off**: in the release 1.6 build its
recorded run gives SIGNOFF PASS with 28 checks passed, and its release
run SIGNOFF PASS with 29. It meets setup by 0.441 ns and hold by 0.131 ns
at every corner and mode, IR drop of 0.377% (VDD) and 0.426% (VSS)
against 0.6% at the workload's 36.00 mW, and is clean in DRC, LVS and
antennas, and in the strict antenna check. Its bench has 12 runs, with
100% of lines and branches and 28 of 30 mutants caught (20 of 20 in
control logic); the other two are proved equivalent at its ports in
functional mode. Its RTL is that of release 1.3.

The top `fenugreek_pcu` is **signed off**: in the release 1.6 build its
recorded run gives SIGNOFF PASS with 30 checks passed, and its release run
SIGNOFF PASS with 31: DRC, LVS, antennas, electrical, clocks, IR drop
(0.521% and 0.509% against 1.0%), setup (+0.036 ns func, +1.486 ns
shift and capture) and hold (+0.020 ns) in every mode and corner, equivalence, gate-level simulation and the outline goals,
and it passes the strict antenna check. Clock gates for its idle register
groups are on the branch `clock-gates`, not in this release.

## Targets and results

Figures are from the release 1.6 build: the sign-off command's recorded
runs (`signoff run signoff/NAME.toml --record`), its release runs
(`--release`, after the build) and the own checks that `make signoff`
runs, each run on its own on the finished build. `runs/signoff.csv` holds
the recorded figures, and the results document gives every mode and
corner, the power by group and the cells by class. Release 1.5's figures
are those of its own build (commit bf1d0b0) on another machine.

| Target | Limit | Release 1.5 | Release 1.6 | Run |
|---|---|---|---|---|
| power, `pcu_chan`, at the workload | 36.5 mW (15% below release 1.3) | 35.99 mW | 36.00 mW | partition, power |
| power, `fenugreek_pcu`, at the workload | 193 mW (15% below release 1.3) | 183.56 mW | 184.05 mW | top, power |
| clock network power | none | 3.64 mW, 12.93 mW | 3.64 mW, 13.46 mW | partition and top, power |
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 52.3% | unchanged | top, goals |
| cells as placed | about 77,000 and 20 SRAMs (plan) | 86,488 standard cells (4 x 15,147 + 25,900) and 20 SRAMs, 12% over the plan | 86,543 standard cells (4 x 15,151 + 25,939) and 20 SRAMs, 12% over the plan | results document (cell count) |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.632 ns (capture, slow); +0.669 ns (func, slow) | +0.441 ns (capture, slow); +0.558 ns (func, slow) | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.109 ns (func and capture, fast) | +0.131 ns (every mode, fast) | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.403% VDD, 0.426% VSS | 0.377% VDD, 0.426% VSS | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 100% / 100%, 93.3% and 100% | 100% / 100%, 93.3% and 100% (same RTL) | partition, `--release` |
| bench, coverage, mutants, top release bars | 85% and 70% of mutants, 90% coverage | 99.4% / 99.2%, 86.7% and 95% | 99.4% / 99.2%, 86.7% and 95% (same RTL) | top, `--release` |
| mutant survivors | a test, or a proof where no port can differ | 5 proved, 2 open | unchanged | `make mutant-proofs` |
| setup, top | slack 0 at 8.695 ns | +0.243 ns func, +1.689 ns shift and capture (slow) | +0.036 ns func, +1.486 ns shift and capture (slow) | top |
| hold, top | slack 0 | +0.071 ns (shift and capture, fast); +0.087 ns (func, fast) | +0.020 ns (shift and capture, fast); +0.083 ns (func, fast) | top |
| IR drop, top, functional | 1.0% | 0.473% VDD, 0.514% VSS | 0.521% VDD, 0.509% VSS | top |
| DRC, LVS, antennas, top | clean | clean | clean | top |
| antennas in the GDS with the macros' metal and gates (strict deck) | cumulative ratio 200; up to 220 stands | not run | passes: gate shapes up to 201.7 partition, 202.0 top standing | `make check-antenna` |
| electrical, top | every switching port buffered; Liberty limits | no miss | no miss | top |
| clock-pin slew at typical | 150 ps | 106.8 ps, 109.0 ps | 102.7 ps, 109.3 ps | partition and top |
| clock-pin slew at slow (own reading) | none | 170.1 ps partition; top not read | not read | an sta session with the slow SPEF |
| port budgets and port skew (sign-off) | 0.5 ns | 0.284 ns | 0.323 ns | top |
| partition views against flat timing | 0.1 ns per class and pin, 0.05 ns on insertion | **fails**: input hold of `u_chan1/cut_line[3]` at slow 0.126 ns better through the views, channel 1 insertion at slow 0.061 ns short and channel 0 0.051 ns; output hold and every other class pass | **fails**: input hold of `u_chan3/cfg_threshold[3]` at slow 0.115 ns better through the views, channel 0 insertion at slow 0.058 ns short; output hold and every other class pass | `make check-views` |
| throughput `patch_cycles` | exactly 33 | 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 24 and 24 | 24 and 24 | both |
| hold buffers | under 10% of cell area | 1.25%, 3.76% | 1.28%, 3.51% | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.190% VDD / 0.163% VSS partition, 0.213% / 0.232% top (x1.25) | 0.201% VDD / 0.163% VSS partition, 0.232% / 0.245% top (x1.25) | `make check-ir-shift` |
| TopMetal2 | none drawn | none | none | `make check-tm2` |
| supply taps | five per rail on the centreline | pass | pass | `make check-taps` |
| scan shift through every chain | passes | 88,358 bits | 88,358 bits | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 in each of three seeds, at most 4 | 32 of 32 in each of three seeds, at most 4 | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | passes | `make fourstate` |
| flat timing | slack 0 in every mode and corner; the target fails otherwise | setup +0.243 ns (func, slow), hold +0.076 ns (func, fast) | setup +0.036 ns (func, slow), hold +0.077 ns (shift and capture, fast) | `make flat-timing` |
| port-register skew across the levels | 500 ps (func) | 0.422 ns (func, slow); passes in every mode at slow and fast | 0.334 ns (func, slow); passes in every mode at slow and fast | `make check-port-skew` |
| shift-group share | 25% per edge | at most 23.0% | at most 23.0% (unchanged) | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release 1.6 build.

Against release 1.5 the top's setup margin fell from +0.243 ns to
+0.036 ns, still in the merge loop (`u_merge.record_peak[12]` to
`u_merge.queue_entry[1][17]`), and its hold in the test modes from
+0.071 ns to +0.020 ns, still from the pixel input `pix3_valid` into
`u_chan3`, whose slack rests on the partition's clock lead that the ECO
sets on each build. The partition, laid out again with its SRAM diodes,
gave new views, and the top's clock tree and ECO changed with them: the
ECO delayed 83 port registers (19 in release 1.5), and the top's clock
network rose from 12.93 mW to 13.46 mW. The partition's own setup fell
from +0.632 ns to +0.441 ns (capture, slow). None of these changes was
traced further.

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
placed partition and the synthesized top, runs the floorplan check and
the four-state simulation, and runs the strict antenna check on two small
made-up layouts (`make check-antenna-probe`): it must fail on an inverter
whose input carries a Metal2 wire of ratio 300 and pass one of ratio 210.

The stages of each level can be run one by one, for example
`make chan-place` or `make top-place`; each stage saves a database under
`build/` and reruns only when the content of its inputs changes.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each and then the project's own checks (`scan-sim`, `scan-random`,
`flat-timing`, `fourstate`, `check-physical`, `check-port-skew`,
`check-views`, `check-antenna`, `mutant-proofs`); it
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

Antennas in the GDS (`make check-antenna`). The sign-off command's antenna
check reads check_antennas on the routed wires, which does not count the
metal and gates inside the SRAMs and the partitions, and the kit's antenna
deck, run on the GDS, counts a driver's or diode's diffusion on every layer
of its net even where only a higher metal joins it. The own check runs a
stricter copy of the kit's deck, made under `build/` at run time from the
deck in the kit: a diffusion counts only from the layers whose metal
already joins it, and every net is judged against the limit without a
diode (cumulative metal ratio 200). A gate up to 10% over the limit (220)
stands and is listed; any gate above it, or any marker of another antenna
rule, fails. It reads each level's whole GDS, SRAM and partition layouts
included; on the release 1.6 build it took 4 minutes for the partition
and 12 for the top at 3 threads. It was seen to fail on a made-up layout
(`make check-antenna-probe`) and on the first top build of release 1.6
(two nets at 246.8 and 271.1, see the release 1.6 run record). The
sign-off command's antenna check passes on both levels, so no pending row
stands for it; the own check covers what it does not count.

## Open items and known weaknesses

`signoff/pending` holds one row, the own check `check-views`, which the
sign-off command does not read; its figures are those of the release 1.6
build. The items below are weaknesses, named so that they are not
mistaken for margins.

- Partition clock leads and port registers. The clock-tree stage sets
  each partition's lead and rehangs early port registers on placement
  parasitics, and routed the lead came out about 0.65 ns at the slow
  corner against 0.3 ns, and some port registers over 0.5 ns early. The
  top's ECO sets both again on routed parasitics: the lead at 0.1 ns
  (5 to 10 delay stages a partition) and 2 to 4 `sg13g2_buf_2` stages on
  the clock of each top register on a port path that sits more than
  0.3 ns early (83 registers in the release 1.6 build). The worst
  port-register skew is then 0.334 ns (func, slow). The ECO keeps its own copy of the
  port-register search, which differs from the clock-tree stage's (it
  follows any logic, and includes the partitions' pins), so the two can
  disagree on which registers count. A change to the tree needs
  `make check-port-skew` on the routed build.
- Partition views, a listed miss. A view's hold checks are written
  without the 5% derates (derated, they put delay cells into the north row
  and global routing overflowed in release 1.3), so input hold reads better
  through the views than flat: by 0.115 ns on `u_chan3/cfg_threshold[3]`
  at the slow corner in the release 1.6 build, against 0.1 ns. A view also
  has one insertion for all four instances, and the registers of channel 0
  sit 0.058 ns later than it at the slow corner, against 0.05 ns (channels
  1 to 3 0.041 to 0.049 ns). The flat insertions of the four instances
  differ by up to 0.018 ns with the lead stages before each clock pin (not
  traced further). Output hold passes, at most 0.021 ns better through the
  views at slow and at fast. A view has one clock-to-output arc, from the
  longest path. Paths from the top's ports are not compared, since the
  port budgets count from a register that differs between the two
  sessions; flat timing covers them.
- Antenna diodes at the hardened blocks are placed by distance: a diode
  within 40 um of each SRAM input, partition input and gate on a
  partition output, or for a partition input its driver within 80 um.
  The router is not told to join a diode on a low layer, so the
  protection rests on the strict check's reading of the GDS. Tie-driven
  SRAM inputs get no diode (their tie is shared among at most eight pins
  within 40 um), and a site on a net at the fanout limit of 8 gets none:
  in the partition's ECO 10 SRAM inputs whose diode lies over 40 um away
  were left so. In the release 1.6 build the strict check passes with
  gate shapes up to 201.7 in the partition (a hold buffer on the input
  `pix_data[52]`, which has no driver at the partition's level) and up to
  202.0 at the top standing under the 220 allowance. The check
  reads a copy of the kit's deck made by text edits at run time, and fails
  where an edit no longer applies.
- The clock-tree stage can hang a port register's clock buffer on a leaf
  about 1,000 um away (two leaves of group 3 at the top in the release
  1.6 build), which the tree's own repair does not size. The ECO sizes up
  the driver of any clock net whose register clock pins read over 0.22 ns
  at the slow corner on routed parasitics, and of any SRAM input over
  0.45 ns (8 of them at the top, from 0.47 to 0.67 ns); the cause in the
  tree stage is not mended.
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
  typical is 102.7 ps in the partition and 109.3 ps at the top (46.6 ps
  and 90.7 ps in release 1.3; 170 ps in the partition and 177 ps at the
  top at the slow corner in release 1.4, not read since), within the
  150 ps limit at typical. The leaves are `sg13g2_buf_2` and the trunk
  `sg13g2_buf_4`, which is where the power went. Insertion rose with them,
  and the top's hold buffers rose from 3.03% of its cell area in release
  1.3 to 3.51% in release 1.6.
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
  judged by sign-off (+0.020 ns from `pix3_valid` at the fast corner in
  the test modes in the release 1.6 build) and by flat timing.
- Top setup. The worst paths run from the merge unit's compare logic in
  the band between the merge tables to queue registers in both logic
  columns, 7 of the 20 worst across the SRAM column in release 1.3. In
  release 1.6 the worst, at +0.036 ns, runs from `u_merge.record_peak[12]`
  to `u_merge.queue_entry[1][17]`; the other paths were not read again.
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
