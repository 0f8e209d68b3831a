First synthesis: pending table size and shift groups
====================================================

The first synthesis of the full RTL (flow stage ``synth``, slow-corner
Liberty, ``pcu_chan`` as a black box at the top) decided two settings.

Pending table size
------------------

With ``PENDING_ENTRIES`` at the planned 16, the unit synthesis of the
pending table and the top gave::

    pcu_pending (16 entries)   1,182 flops   about 7,960 cells
    pcu_pending (8 entries)      561 flops
    fenugreek_pcu (16 entries)                24,226 cells

The plan puts the top at 13,000 cells and lets the size range from 8 to
24 entries. Most of the table is the record store and its load-enable
muxes, so the cells scale with the entries, and 24 entries would have
exceeded the top's 26,000-cell limit. The setting nearest the plan is 8.

.. list-table::
   :header-rows: 1

   * - Setting
     - Top cells after synthesis
   * - 16 entries
     - 24,226
   * - 8 entries
     - 18,955

With 8 entries all twelve bench runs still pass; the workload run gives
90 packets and 63 drops, and ``patch_cycles`` stays at 33.

Shift-group shares
------------------

The floorplan check counted the scan flops per shift group on the placed
databases::

    group 4: 2,993 of 8,770 scan flops (34.1%), limit 25%
    groups 0 to 3: 1,447 each (16.5%)

The top holds more flops than the plan's 2,100 (merge 975, pending 561,
patch FIFO 446, configuration transfer 334, cut 360). The pending table,
patch FIFO and cut were moved to the clocks of groups 1, 2 and 3, which
changes nothing in functional mode, where every group clock is
``clk_pix``. By the same counts the shares become:

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
   * - 0
     - 16.5%
     - 16.5%
   * - 1
     - 16.5%
     - 22.9%
   * - 2
     - 16.5%
     - 21.6%
   * - 3
     - 16.5%
     - 20.6%
   * - 4
     - 34.1%
     - 18.5%

The "after" column is computed from the unit flop counts; it is measured
again on the stitched chains.
