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

![fenugreek_pcu placed](runs/fenugreek_pcu_placed.png)

The block is **not signed off**. It is placed at both levels; scan
stitching, clock trees, routing and GDS are in progress, and the open
items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk_pix` | 8.695 ns | setup WNS +1.24 ns (`pcu_chan`), +0.34 ns (top), slow corner, placed, ideal clocks (estimate) | run record *Placement of both levels* |
| throughput `patch_cycles` | exactly 33 | 33 | `signoff run --only bench`, workload run |
| bench runs | all pass | 12 of 12 (top bench) at both levels, 10 of 10 (partition bench) | `make bench`, `make bench-chan` |
| coverage, lines and branches | 90% | passes at both levels | `make bench` |
| mutants, top | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `make bench` |
| mutants, `pcu_chan` | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (with the partition bench) | `make bench-chan` |
| cells, `pcu_chan` | 32,000 | 12,403 synthesized | run record *Placement of both levels* |
| cells, top | 26,000 | 18,955 synthesized (`PENDING_ENTRIES` = 8) | run record *Placement of both levels* |
| flat utilization | 53% at the start | 51.0% placed | run record *Placement of both levels* |
| shift-group share | 25% per edge | at most 23% (by the first synthesis' flop counts) | specification, *Clocks and modes* |
| hold, IR, DRC, LVS, antennas | clean | not yet run | |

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
