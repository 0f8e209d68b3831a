Partition routed: taller logic bands and a write register per band
==================================================================

The partition's global route overflowed (2,408, see *Partition global
routing*) because every SRAM net runs along one of the two logic bands to
the logic column, and the 64 write-data nets of the four SRAMs had pins in
both bands, which only the column joins. Two changes were made together,
since each removes one of the two causes.

* The partition grew from 1,001.70 um to 1,141.56 um in height (37 more
  rows) with its width unchanged, which makes each logic band about
  184 um high instead of 115 um. The top keeps its 6,376.80 x 1,300.32 um
  die; the south band under the partitions shrinks from about 260 um to
  about 120 um, which still gives about 250 Metal3 and 250 Metal5 tracks
  for the 330 nets planned under ``u_chan1``.
* ``pcu_linebuf`` has one write-data register for banks 0 and 1 and one
  for banks 2 and 3, each loaded only when its pair is written, so that no
  data net spans both bands. This adds 64 flops. All bench runs pass at
  both levels, and the partition's mutants are unchanged (27 of 30).

The routing stage also read a congestion report left by an earlier run
as its own, since the router writes none when nothing overflows: the
stage now deletes it before global routing. A second hold repair after
antenna repair brings back the hold slack that the diodes and jumpers
took (hold -0.21 ns after the first repair, +0.05 ns after the second).

.. list-table::
   :header-rows: 1

   * - Figure (slow setup, fast hold, ``make chan-final``)
     - Before
     - After
   * - global route overflow
     - 2,408
     - 0
   * - setup WNS / TNS after detailed routing, extracted
     - (not routed)
     - -0.035 ns / -0.061 ns
   * - hold WNS
     - (not routed)
     - +0.066 ns
   * - router violations
     - 929 (experiment)
     - 0
   * - antenna violations (check_antennas)
     - 
     - 49 nets
   * - hold buffers
     - 158, 1.19% of cell area
     - 653, 4.47% of cell area
   * - standard-cell area
     - 217,565 um2
     - 242,781 um2

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 49 net violations.

The worst setup path is an SRAM read into its output register: the
macro's clock pin is reached 0.66 ns after the register's, which the SRAM's
6.4 ns clock-to-output cannot absorb. The 49 antenna violations remain
after the router; a further antenna repair and detailed route were not run
in this session. The routing stage took 17 minutes with 8 threads.

.. figure:: pcu_chan_routed.png

   The routed partition.
