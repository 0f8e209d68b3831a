Top level: clock tree to the partitions and routing
===================================================

The top was built with ``make top-final THREADS=8`` on the partition's
views from its rebuild of 14:07 (the same LEF as the final partition, and
timing views from the build before the last clock-tree change of the
partition), with make told not to rebuild the partition (``-o``). This run
is a trial of the top's flow; a run from a clean checkout builds the top on
the final partition's views. The causes that this record leaves open were
found later and are in *Top level: routing convergence, clock tree and
chains*: the stall came from Metal4 and TopMetal1 capacity over the SRAMs,
not from the partitions' pins, and the partition clock pins now stay sinks
of the tree.

Clock tree
----------

The clock tree stage takes the partitions' clock pins off their nets before
the tree is built and afterwards hangs each on a buffer of its own beside
the pin, fed from the buffer of its group's tree whose arrival comes nearest
to the mean arrival at the top's registers less the partition's insertion
delay (written with the partition's timing view)::

    partition clock target 1.855 ns: register mean 3.280 ns over 1877 pins, partition insertion 1.4241 ns
    u_chan0 clock from clkbuf_0_u_clock_ctrl.u_mux_group0.clk_out (estimate off by 0.353 ns)
    u_chan1 clock from clkbuf_0_u_clock_ctrl.u_mux_group1.clk_out (estimate off by 0.523 ns)
    u_chan2 clock from clkbuf_regs_1_clk_pix (estimate off by 0.360 ns)
    u_chan3 clock from clkbuf_0_u_clock_ctrl.u_mux_group3.clk_out (estimate off by 0.193 ns)

Every group's earliest buffer is already later than the target: the
distribution from ``clk_pix`` to the five group muxes takes about 2 ns over
the 6.4 mm strip. The partitions' registers are therefore clocked up to
about 0.5 ns after the top's mean, and hold at the partitions' pixel inputs
misses by up to 0.93 ns (slow corner, global-route parasitics). Those nets
take no hold buffer, see below. The fix is a hold margin inside the
partition: its pixel inputs can carry a negative ``-min`` input delay (the
specification's limit is an upper bound of 0 ns), so that the partition's
own hold repair adds the delay next to its input stage, where rows exist.

Routing trials
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route overflow
     - Cause and fix
   * - first route
     - 15,116 cells
     - port and hold buffers of the pixel inputs were placed far from the
       north edge, where the top has no rows, and their nets crossed the
       partitions; port nets that reach only partition pins are now left
       unbuffered and untouched
   * - pixel nets untouched
     - 5,745 cells
     - the patch-FIFO SRAMs stood across the south band in the centre, so
       every bus between the west and east partitions squeezed under them;
       the FIFO now sits above the band, pins down
   * - FIFO above the south band
     - 0
     - repair after global routing split long wires with buffers over the
       partitions, where no row takes them (DPL-0036); the top no longer
       splits long wires
   * - the same
     - 0
     - detailed routing did not converge, see below

After global routing the top met setup with +0.056 ns (slow corner,
global-route parasitics). Hold missed by 0.935 ns, all of it at the
partitions' pixel inputs.

Detailed routing
----------------

The detailed router started from 15,625 violations and was down to only
1,641 after ten iterations, about 40 fewer an iteration, when it was
stopped by hand::

    [INFO DRT-0199]   Number of violations = 1648.
    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        7    174      0     85      0    359
    Short               22    809      0     62      1    151

Most are Metal4 shorts and TopMetal1 spacing. The partitions' pins are 0.22
um Metal4 stubs along their south edges, about 0.48 um apart, and the top
placed a diode beside each partition input and each gate driven by a
partition (545 diodes), which crowds the pin access in the south band.
TopMetal1 carries the top's signals over the partitions between the
partitions' 5 um supply straps. These were not examined further: the top
has no detailed route, no GDS and no whole sign-off run.

Sign-off on the clock-tree database
-----------------------------------

``signoff run signoff/fenugreek_pcu.toml -D stage=4_cts`` judged what needs
no routed database. The first run found three registers on another clock
(``u_pipe0.chan_cfg_pixel_offset[4]`` on the ring clock, and the two
stages of ``u_reset_ctrl.g_channel[0]``): the clock tree stage had moved
registers from trunk nets to the nearest leaf net of any tree. Equivalence
failed on 3,472 registers and two gate-level runs failed on channel 0's
pixels, and the scan shift simulation lost bits on chain 1. The stage now
moves a register only to a leaf of its own tree. After the fix::

    PASS  bench        17 of 17 items passed
    gatesim: 24 of 24 runs pass on the clock-tree netlist
    equiv: registers equal with */SCE held at 0; 8 partition scan_in pins rewired by stitching

The scan enable pins at the top follow the top's scan enable register, so
the equivalence check holds them low by name in ``[[inserted]]``. Two
items stay open: the comparison with the RTL finds 142 registers of
``u_pending.entry_header`` different (not diagnosed), and the crossing check
reports 396 pixel-to-ring paths, which are chain links of shift group 4
through the scan data pins and need a crossing entry.

The scan shift simulation (``tests/scan/run.sh``) on the fixed clock-tree
netlist with the final partition netlist compared 77,674 bits and passed,
and the supply tap check passed on the clock-tree database. Flat timing in
sta without parasitics (ideal clocks, wires not counted) ran on the same
netlists; it is an estimate and does not stand for the flat timing of the
routed levels, which needs the top's extraction.
