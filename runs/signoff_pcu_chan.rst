First whole sign-off run of the partition
=========================================

``signoff run signoff/pcu_chan.toml -j 8`` on the routed partition of
*Partition routed* (flow built with ``make chan-final THREADS=8``) took
10 minutes, most of it in DRC. The verdict::

    SIGNOFF FAIL pcu_chan (not signed off): 24 passed; failed: antenna, slack, clocks, electrical, record

Passed: lock, design, size, structure, placement, equiv, grid, bench,
macros, parasitics, corners, coverage, crossings, routing, exceptions,
constrained, sdc, rtl, power (36.3 mW on the workload, 14.9 mW of it in
the SRAMs), gatesim (24 of 24), lvs, ir, mutants and drc (0 markers).

Misses and their causes
-----------------------

* antenna: 49 nets over the ratio of 200 (worst 354 on Metal4). The
  routing stage repairs antennas after global routing only; a repair
  after detailed routing and another detailed route are needed.
* slack: setup -0.595 ns at the slow corner in functional mode, from an
  SRAM output register into the filter's window register. The tree
  reaches the SRAMs' clock pins 0.66 ns after their output registers, so
  the register path after them loses that time. In capture mode,
  -0.390 ns from ``scan_en`` into the input stage: the partition's share
  of the scan-enable window is not met. Hold is met at every corner
  (+0.025 ns worst, fast corner, shift).
* clocks: one register clock pin at 270 ps slew at the typical corner
  (limit 150 ps).
* electrical: the SRAM output registers drive the stream mux and the row
  port together, up to 423 fF against 300 fF, and 11 pins exceed the
  slow-corner slew limit.
* record: no ``runs/signoff.csv`` yet.

::

    fail setup/func/slow_1p08V_125C: -0.59458 ns (at least 0), u_linebuf.read_data[129]$_DFF_P_/Q to u_highpass.far[62]$_DFF_P_/D; 14 of 3066 endpoints miss
    fail setup/capture/slow_1p08V_125C: -0.38964 ns (at least 0), scan_en to u_pixel_in.data_stage[52]$_DFF_P_/SCE; 8 of 4450 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 23 pins over; worst u_linebuf.read_data[204]$_DFF_P_/Q 423.1 fF (at most 300)

The IR figure of this run (0.052%) was taken with every TopMetal1 pin of
the partition fed. The configuration now feeds the partition only at the
strap pair over its centre, as the chip will; that run was not made in
this session.

Recorded run
------------

The flow was rebuilt from synthesis with ``make chan-final THREADS=8`` and
gave the same global-route and final figures, and ``signoff run
signoff/pcu_chan.toml --record`` repeated the setup and hold slacks to the
picosecond. That run fed the partition at the centre tap alone::

    fail drop/VDD: 0.97175 % (at most 0.6), 11.7 mV at clkbuf_6_58_0_clk_regs (1156.08, 287.787)
    fail drop/VSS: 1.0159 % (at most 0.6), 12.2 mV at clkbuf_leaf_188_clk_regs (1179.12, 291.449)

The worst points are at the east edge of the logic column, 550 um from
the tap. The partition's TopMetal1 straps are joined east-west over the
logic only by the Metal1 rails, because the Metal5 straps there were
dropped when the grid generator stopped on them (see *Placement of both
levels*); Metal5 straps over the logic column are the fix to try. The
run's main figures are in ``runs/signoff.csv``, written by the sign-off
command's ``--record``.
