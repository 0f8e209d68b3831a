Top-level clock tree trial
==========================

With no routed partition yet, the top was taken from the current RTL
through placement, scan stitching and the clock tree in an experiment
folder, on the partition's abstract from its placed database. That
abstract gives the partition's clock pin no insertion delay. The run took
3 min 34 s with 8 threads and stopped in the clock tree stage.

Placement and scan
------------------

Placement met setup at the slow corner with +0.06 ns. The pending table,
the patch FIFO and the cut sequencer now sit in groups 1 to 3, and the
stitched chains passed every check::

    PASS  scan enable    3478 SCE pins driven from u_clock_ctrl.scan_enable$_DFF_P_/Q
    PASS  group shares   group 0 1447 (16.5%), group 1 2007 (22.9%), group 2 1892 (21.6%),
                         group 3 1806 (20.6%), group 4 1598 (18.3%) of 8750, limit 25%
    PASS  balance 1      chains 2 and 3: 1004 and 1003 flops

Clock tree
----------

The tree builder follows ``clk_pix`` through the five group muxes and
builds a register tree and a macro tree behind each. The register trees
are 8 to 14 buffers deep, with sinks about 2 mm from their roots on
average. Each partition's clock pin is the only macro sink behind groups
0, 1 and 3, and gets no tree at all; behind group 2 it shares a three-level
macro tree with the patch-FIFO SRAMs.

Hold then failed by up to 2.08 ns at the partitions' pixel inputs, which
come from the ports through a buffer and are budgeted against the mean
arrival at the top's registers::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -2.081 | -216.716 | u_chan2/pix_data[63]
        final |       0 |    1112 |            0 |    +0.3% |  -0.276 | -10.198 | u_chan2/pix_data[45]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR DPL-0036] Detailed placement failed.

Five of the 1,112 hold buffers found no legal site beside the partitions'
pixel pins, and the stage stopped.

Next step
---------

The partitions' clock pins have to arrive at the top's mean register
arrival less the insertion delay that the routed partition's view will
give. The tree builder does not aim for that, so the stage is to take the
partitions' clock pins off their nets before the tree is built and hang
each on the register tree of its group afterwards, at a buffer whose
arrival matches that target. Hold repair at the pixel inputs should then
need few buffers. This waits for the routed partition, whose view carries
the insertion delay.
