Partition global routing
========================

The partition was taken through scan stitching and the clock tree with
``make chan-cts`` and reached global routing with setup and hold met. Global
routing then overflowed, and the routing stage stopped before detailed
routing, as it must. No routed database of the partition exists yet, so
the top was not taken beyond placement.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (slow setup, fast hold, placement parasitics)
     - Before repair
     - After repair
   * - setup WNS
     - +0.02 ns
     - +0.22 ns
   * - hold WNS
     - -0.66 ns
     - +0.04 ns
   * - hold buffers
     - 
     - 158, 2,580 um2, 1.19% of the cell area
   * - cell area (SRAMs left out)
     - 
     - 217,565 um2

The tree has 216 leaf buffers of at most 8 sinks. The SRAMs' clock pins
are on a tree of their own, which the tree builder balances only coarsely
against the registers (``A_CLK`` at 1.61 ns against 1.32 ns for the
earliest register). The stage took 84 s from placement to the tree report
with 8 threads.

Overflow
--------

With layer adjustments of 0.3 on Metal2 and 0.15 above, the router's last
report was::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           92271         47663           51.66%             1 /  3 / 1337
    Metal3          156825         66454           42.37%             5 /  1 / 892
    Metal4          111776         19145           17.13%             0 /  1 / 79
    Metal5          152759         23063           15.10%             5 /  0 / 100
    Total           513631        156325           30.44%            11 /  5 / 2408

The routing stage counts the global-routing cells over capacity in the
router's congestion report, draws the map and then stops::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 131 global routing left 2222 cells over capacity

.. figure:: pcu_chan_congestion.png

   Routing usage after global routing. The SRAMs read as full, and the
   east ends of both logic bands are over capacity.

Usage is 30% overall, but the overflow is in two places. Most of it lies
in global-routing cells over the SRAMs, where the router counts no
capacity on any layer, and the rest at the east ends of the two logic
bands, where every SRAM net of the band turns into the logic column.

Cause
-----

The SRAMs' obstructions cover Metal1 to Metal4, so nothing crosses a
strip upright. The router also counts Metal5 over them as blocked: its
Metal5 resources are 48% of the tracks, about the share of the core outside
the SRAMs, and they stayed the same with the Metal5 straps over the SRAMs
deleted. Each band then carries the nets of its two SRAMs (64 data in, 64
data out, 9 address and 3 control bits each) along up to 780 um to the
column, in about 460 horizontal tracks.

The write data and address of the four SRAMs are shared, so 192 nets have
pins in both bands. Their only way from one band to the other is round the
east end of the back-to-back pair of SRAMs 1 and 2, through the column,
which the router did not find on its own: it routed them straight across
the SRAMs.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Total overflow
   * - adjustments 0.65, 0.5 and 0.15 (the notes' figures for a large flat block)
     - 4,599
   * - flat 0.3
     - 3,983
   * - 0.15 on every layer
     - 4,593
   * - CUGR in place of FastRoute, 0.5, 0.35 and 0.15
     - 522 (its own count)
   * - a buffer beyond the SRAM pair's east end for each net with pins in both
       bands, 0.15 on every layer
     - 2,222
   * - the same with 0.3 on Metal2
     - 2,530
   * - soft placement blockages over both bands, buffers as above
     - 8,732 cells over capacity (no total printed)
   * - kept: buffers round the pair, 0.3 on Metal2 and 0.15 above, new placement
     - 2,408

The buffers round the SRAM pair are kept in the routing stage. The soft
blockages were dropped, since they also moved the tie cells of the SRAMs'
constant pins (bit masks and test inputs, about 200 for each SRAM) out of
the bands, so that each of their nets ran the length of the band.

Detailed routing experiment
---------------------------

To see whether the detailed router finds room that the global router does
not count, the overflowing global route was routed in detail outside the
flow, with 8 threads, 8 iterations and no repair after global routing. It
took 19 minutes and stopped at 929 violations, most of them shorts on
Metal4 over the SRAMs, which their obstructions cover::

    [INFO DRT-0199]   Number of violations = 15557.
    [INFO DRT-0199]   Number of violations = 5788.
    [INFO DRT-0199]   Number of violations = 1192.
    [INFO DRT-0199]   Number of violations = 955.
    [INFO DRT-0199]   Number of violations = 929.

.. list-table::
   :header-rows: 1

   * - Marker
     - Layer
     - Count
   * - short
     - Metal4
     - 717
   * - metal spacing
     - Metal4
     - 116
   * - metal spacing
     - Metal5
     - 46
   * - short
     - Metal5
     - 19
   * - other
     - Metal2, Metal3, Via4
     - 21

The upright crossings of the SRAM strips are real, so the overflow is not
an artefact of the global router. The same database was taken through the
finishing, abstract and report stages to try them: fill and GDS took a few
seconds, the GDS carries each port as a pin shape on datatype 2 with its
label on datatype 25, and the slow view gives the clock pin an insertion
delay of 1.10 to 1.43 ns. Extracted, that routing missed setup by 0.73 ns
(TNS -4.93 ns) and hold by 0.20 ns.

.. figure:: pcu_chan_routed.png

   The experimental routing, with 929 violations.

What is left
------------

The partition floorplan needs a change before the routing stage can pass.
Every net from a band to the logic column and every shared SRAM net has to
fit through the east ends of the bands, and the upright paths past the
SRAM strips exist only in the column. Wider bands would add tracks where
they are short. Separate write data and address registers for each band,
placed at the band's east end, would take the shared nets off the detour
round the SRAM pair.
