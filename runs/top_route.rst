Top level: clock tree to the partitions and routing
===================================================

The top was built with ``make top-final THREADS=8`` on the partition's
views from its rebuild of 14:07 (the same LEF as the final partition, and
timing views from the build before the last clock-tree change of the
partition), with make told not to rebuild the partition (``-o``). This run
is a trial of the top's flow; a run from a clean checkout builds the top on
the final partition's views.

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

The detailed router started from 15,625 violations and stalled near 1,650
after nine iterations, about 40 fewer an iteration::

    [INFO DRT-0199]   Number of violations = 1648.
    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        7    174      0     85      0    359
    Short               22    809      0     62      1    151

Most are Metal4 shorts and TopMetal1 spacing. The partitions' pins are 0.22
um Metal4 stubs along their south edges, about 0.48 um apart, and the top
placed a diode beside each partition input and each gate driven by a
partition (545 diodes), which crowds the pin access in the south band.
TopMetal1 carries the top's signals over the partitions between the
partitions' 5 um supply straps. The run was stopped to leave time for the
records; the top has no detailed route, no GDS and no whole sign-off run.
