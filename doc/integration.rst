Integration notes
=================

These notes are for the owner of the chip top that places Fenugreek-PCU.
They cover what the chip must provide and what the block hands over. The
block is not signed off yet; the state of each item is in the README.

Placement and supply
--------------------

The block is a 5:1 strip. Its north edge faces the sensor receiver and
carries ``clk_pix``, ``rst_pix_n`` and the four pixel ports in channel
order from west to east. The patch link is on the south edge in the
centre. The ring input, ``clk_test`` and the scan ports are on the west
edge, the ring output on the east edge.

The block routes up to TopMetal1 and leaves TopMetal2 to the chip. The
chip must feed each rail at five taps on TopMetal1 straps along the
block's long centreline, one over each partition near its centre and one
in the centre region. The block's IR results assume exactly these feed
points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap x positions at y = 650.16 um (um)
   * - VDD
     - 646.08, 1,878.72, 3,162.72, 4,498.08, 5,730.72
   * - VSS
     - 620.40, 1,853.04, 3,188.40, 4,523.76, 5,756.40

Clocks and resets
-----------------

``clk_pix`` (115 MHz) and ``clk_ring`` (25 MHz) are asynchronous to each
other. ``clk_test`` (100 MHz) runs only in the test modes. Both resets are
asynchronous active-low inputs, released inside the block through
synchronizers; their minimum lengths are in the interface document,
section Resets.

Test
----

``test_mode`` is static: 0 in functional mode, 1 in scan shift and scan
capture. After raising it, run ``clk_test`` for at least 10 cycles before
the first shift. The block derives five 20 MHz shift clocks, 10 ns apart,
and each chain belongs to one of them: chains 0 and 1 to group 0
(``u_chan0``), chains 2 and 3 to group 1, chains 4 and 5 to group 2,
chains 6 and 7 to group 3 and chains 8 and 9 to group 4 (the rest of the
top). ``scan_en`` is sampled on ``clk_shift4``; change it within 20 ns
after a ``clk_shift4`` edge.

Hand-off views
--------------

The Makefile builds the block GDS, the partition abstracts (LEF and
Liberty at the slow, typical and fast corners), the scan-inserted netlist
with its chain and group definitions, the SPEF and the SDC of each mode.
Which of these exist at a given commit is stated in the README.
