Placement of both levels
========================

Both levels were built from synthesis to detailed placement with
``make chan-report top-report`` on the RTL named in the design descriptions,
with 8 threads. The partition was placed first, and its abstract (LEF and
slow, typical and fast Liberty, written from the placed database) stood in
for the four partitions at the top. Every flop was replaced by its scan
equivalent before the power grid was built. Scan chains are not stitched
yet, so the scan ports stay as in the RTL.

All timing figures are estimates from placement parasitics at the slow
corner (1.08 V, 125 C) in functional mode, with ideal clocks, 5% derates
on cells and nets and the setup uncertainty of 0.25 ns. They will move once
the clock tree is built and the design is routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcu_chan``
     - ``fenugreek_pcu``
   * - cells after synthesis
     - 12,403
     - 18,955
   * - cell area after synthesis
     - 168,380 um2
     - 306,692 um2
   * - flops, all scan flops after placement
     - 1,318
     - 3,498
   * - instances after placement
     - 14,668
     - 23,798
   * - utilization (cells and SRAMs over the core)
     - 67.2%
     - 51.0% (flat, partitions included)
   * - setup WNS after global placement
     - +1.28 ns
     - +0.36 ns
   * - setup WNS after repair and detailed placement
     - +1.24 ns
     - +0.34 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS (not repaired before the clock tree)
     - -0.64 ns
     - -0.63 ns
   * - wall time, synthesis to report
     - 60 s
     - 2 min 30 s

The goal at placement was a slow-corner WNS of -0.43 ns or better at both
levels, which both meet. The shift and capture constraints were also read
on the placed databases, and gave a setup WNS of +4.84 ns and +2.73 ns in
the partition and +1.94 ns at the top in both test modes.

Worst paths
-----------

In the partition the worst path runs from the line buffer's stream bank
select to the high-pass window register, through the read-data mux of the
four SRAMs::

    0.000    0.000 ^ u_linebuf.stream_bank[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.282    3.948 ^ _19486_/Y (sg13g2_a22oi_1)
    0.166    6.832 ^ u_highpass.far[71]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     1.241   slack (MET)

The next paths are the SRAM reads into ``u_linebuf.read_data`` (+1.35 ns)
and ``cfg_enable`` into the line buffer and filter (+2.47 ns).

At the top the worst path runs from ``patch_ready`` into the patch FIFO's
word counter, after the link's 4.3 ns input budget::

    4.300    4.300 ^ input external delay
    0.828    5.806 v _24214_/Y (sg13g2_nand2_2)
    0.296    7.688 ^ u_patch_fifo.word_index[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     0.340   slack (MET)

The next are the merge's run join (``u_merge.combine_corner`` to
``u_merge.join_peak``, +0.40 ns) and the pixel valid and sol inputs into the
capture control in the centre (+0.64 ns for ``pix3_sol``, which crosses
about 2.5 mm from the north edge above ``u_chan3``).

Layout
------

The pictures are drawn by the report stage from each placed database.
Macros are orange, standard cells blue, TopMetal1 straps grey and signal
pins red.

.. figure:: pcu_chan_placed.png

   ``pcu_chan``: four line-buffer SRAMs against the west side, two logic
   bands and the logic column on the east side.

.. figure:: fenugreek_pcu_placed.png

   ``fenugreek_pcu``: the four partitions against the north edge, the patch
   FIFO and merge-table SRAMs in the centre, and the south band.

Open items
----------

The floorplan check fails on the scan group shares at the top. Group 4
holds 2,993 of the 8,770 flops (34.1%), against the limit of 25%, and each
partition group holds 1,444 or 1,445 (16.5%). The merge (975 flops), the
pending table (561) and the patch FIFO (446) are the largest units of
group 4.

The partition's Metal5 straps cross only the SRAMs. Straps over the logic
left rails that the grid generator could not connect (PDN-0179), so the
rails reach TopMetal1 through via stacks alone. The top joins each
partition's TopMetal1 pins from its south band by extending its own
TopMetal1 straps into them, in place of Metal5 straps along the partitions'
south edges.

Hold, clock skew, routing, IR drop and antennas were not checked at this
stage. Ports under case analysis in functional mode (``test_mode``,
``scan_en``, ``scan_in`` and ``clk_test``) have no port buffer yet.
