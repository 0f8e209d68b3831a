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

The block is **not signed off**. This is release 1.0. Its build is a
clean checkout of commit b5b4404, whose files are those of this commit
apart from the run records, the pending list and the documents, built by
`make signoff THREADS=8 SIGNOFF_ARGS=--record` (108 minutes on this
machine). That build ended with exit status 1, since the top is not
signed off and flat timing misses hold at the pixel valid inputs. The die
is 6,171.36 x 1,239.84 um (4.98:1, 7.651 mm2), 52.9% utilized at
synthesis.

The partition `pcu_chan` is **signed off**: its recorded run gives SIGNOFF
PASS with 27 checks passed, and its release run
(`signoff run signoff/pcu_chan.toml --release`) SIGNOFF PASS with 28,
the own bench meeting the release bars (lines 99.1%, branches 99.0%,
mutants 90% and 100%). It meets setup by 0.527 ns and hold by 0.033 ns
at every corner and mode, IR drop of 0.516% (VDD) and 0.542% (VSS)
against 0.6% at the full-load workload's 43.0 mW, and is clean in DRC,
LVS and antennas.

The top `fenugreek_pcu` is **not signed off**. Its recorded run gives
SIGNOFF FAIL with 25 checks passed, among them DRC, LVS, equivalence and
the RTL comparison, gate-level simulation, IR drop (0.764% and 0.687%
against 1.0%), the outline goals, setup in every mode (+0.137 ns) and
hold in shift and capture. It fails on hold at the pixel valid inputs of
the capture control (-0.045 ns, fast) and on one clock pin's slew
(154.4 ps against 150), and stays open on 54 nets over the antenna ratio
and on the pixel ports, which meet the partitions' pins with no buffer.
Each is described below and in `signoff/pending`.

## Targets and results

Figures are from the release build (commit b5b4404), by the sign-off
command's recorded runs (`signoff run signoff/NAME.toml --record`) and the
own checks that `make signoff` runs; `runs/signoff.csv` holds the recorded
figures, and the results document gives every mode and corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| outline | 5:1 die of 7.56 to 7.72 mm2 at 53% | 6,171.36 x 1,239.84 um, 7.651 mm2, 52.9% at synthesis | top, goals |
| `clk_pix` setup, `pcu_chan` | slack 0 at 8.695 ns | +0.527 ns (capture, slow); +0.630 ns (func, slow) | partition |
| hold, `pcu_chan` | slack 0 at every corner | +0.033 ns (shift and capture, fast); +0.116 ns (func, fast) | partition |
| IR drop, `pcu_chan`, functional | 0.6% | 0.516% VDD, 0.542% VSS at 43.0 mW | partition |
| DRC, LVS, antennas, `pcu_chan` | clean | clean | partition |
| bench, coverage, mutants, `pcu_chan` release bars | 85% and 70% of mutants, 90% coverage | 11 of 11 runs, 99.1% / 99.0%, 90% and 100% | partition, `--release` |
| setup, top | slack 0 at 8.695 ns | +0.137 ns (func, slow); +0.202 ns (shift and capture, slow) | top |
| hold, top | slack 0 | -0.045 ns (func, fast, pixel valid inputs); +0.065 ns (shift and capture, fast) | top |
| IR drop, top, functional | 1.0% | 0.764% VDD, 0.687% VSS (partitions by their Liberty power, an estimate) | top |
| DRC, LVS, top | clean | clean | top |
| antennas, top | clean | 54 nets | top |
| clock-pin slew, top | 150 ps at typical | 154.4 ps on one pin | top |
| port budgets and port skew (sign-off) | 0.5 ns | 0.437 ns (func, slow) | top |
| throughput `patch_cycles` | exactly 33 | 33 | top bench, workload run |
| gate-level runs | all pass | 22 of 22 partition, 24 of 24 top | both |
| hold buffers | under 10% of cell area | 1.06% `pcu_chan`, 2.46% top | `make check-hold-buffers` |
| IR drop in shift at 1.25 times | 0.75% partition, 1.25% top | 0.181% VDD, 0.199% VSS partition; 0.348% VDD, 0.261% VSS top | `make check-ir-shift` |
| TopMetal2 | none drawn | none in either GDS | `make check-tm2` |
| supply taps | five per rail on the centreline | pass at both levels | `make check-taps` |
| scan shift through every chain | passes | passes on the final netlists (88,354 bits) | `make scan-sim` |
| divider from every state | settles in 5 cycles | 32 of 32 states in each of three seeded runs, at most 4 cycles | `make scan-random` |
| four-state after reset | no X at outputs and registers | passes | `make fourstate` |
| flat timing | slack 0 | setup +0.092 ns (func, slow); hold -0.107 ns (func, slow) and -0.050 ns (func, fast) at the pixel valid inputs; shift and capture met | `make flat-timing`, `runs/flat_timing_release.txt` |
| port-register skew across the levels | 500 ps (func) | pass in every mode at slow and fast (worst 0.441 ns, func, slow) | `make check-port-skew` |
| shift-group share | 25% per edge | at most 23.0% | stitching stage |

"partition" and "top" are the recorded runs `signoff run signoff/pcu_chan.toml --record` and
`signoff run signoff/fenugreek_pcu.toml --record` of the release build.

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
named here as a miss of the release build.

- Top antennas: 54 nets over the antenna ratio on Metal3 (ratios up to
  270 against 200) after detailed routing. A 50% margin in the repair
  before detailed routing left about as many as 30% did, so the nets are
  broken by the detailed router's detours; the top runs no antenna rounds
  after detailed routing, since their re-route did not converge in the
  first outline.
- Top port buffers: the 256 pixel ports meet the partitions' pins under
  the north edge with no buffer between, since the top has no rows there.
  Each pin has the partition's own input buffer behind it, which the top's
  check does not see.
- Top hold at the pixel valid inputs of the capture control: -0.045 ns at
  the fast corner (pix1_valid to u_capture_ctrl.valid_port[1], 4
  endpoints). The ECO sized the pixel valid and start-of-line port buffers
  to size 8, on a slew miss that was in fact on the scan inputs of
  u_chan3, and those nets are kept out of hold repair. Not on the pending
  list of the release build; the sizing is to be taken out.
- Top slew on the scan inputs of u_chan3 (3.39 ns at slow against 2.51 ns):
  the 5 mm nets from the west-edge `scan_in[6]` and `scan_in[7]` buffers
  to u_chan3 are held at 0 by the functional constraints' case analysis,
  which repair leaves alone. Freeing them for repair, as test_mode is, is
  the fix; not in the release build.
- Top clock-pin slew: 154.4 ps at typical against 150 ps on one pin
  (u_pipe0.merge_flag_amp[4]); the leaf was not examined.
- Mutant survivors at the partition (3 of 30): a pointer value reachable
  only from a start without a sol word, which the specification leaves
  undefined, and two SRAM read-enable changes whose port traces are
  identical. At the top the survivors are the extra row read on one bank,
  the scan-enable hold on one merge-table write enable and the partitions'
  reset and start registers, which the top's run signal makes redundant.
- The top's release run (`--release`) was not run: with the items above
  open it fails by definition. The partition's release run passes.
