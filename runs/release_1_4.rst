Release 1.4
===========

Release 1.4 changes no RTL. It rebuilds the clock trees of both levels
from their sinks, shares tie cells, and repairs the top's SRAM outputs on
a tighter capacitance limit. The lines M1 to M8 cited below are those of
the power record of release 1.3. Figures named "development run" come
from a build of commit 74430e0's flow on this machine before the release
build; the rest come from the release 1.4 build.

Clock trees
-----------

The tree builder was given no buffer list and chose ``sg13g2_buf_16``
everywhere, with dummy loads to balance the leaves (M1, M2). Trial trees
on the placed partition of release 1.3, with the clock power estimated on
placement parasitics and the workload's activity:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power
     - Worst clock-pin slew, typical
   * - release 1.3: ``sg13g2_buf_16``, dummy loads, 100 um between buffers
     - 10.27 mW
     - 52 ps
   * - ``sg13g2_buf_8`` trunk and leaves
     - 6.34 mW
     - 68 ps
   * - as above, 200 um, no dummy loads
     - 5.30 mW
     - 66 ps
   * - ``sg13g2_buf_4`` leaves
     - 4.06 mW
     - 66 ps
   * - ``sg13g2_buf_2`` leaves, ``sg13g2_buf_4`` trunk (chosen)
     - 3.15 mW
     - 102 ps

The root stays ``sg13g2_buf_16``. At the top the same settings gave 11.5 mW
against 27.6 mW, but two leaves over the ring group's spread registers
reached 203 ps and a trunk leaf of the flow's own 222 ps. The stage now
steps up every tree buffer whose sinks see more than 0.15 ns at the slow
corner (about 0.1 ns at typical), and the flow's trunk leaves take only
registers within 120 um of each other.

The new tree reached the top's partition pins later than before: channel 3
stood 0.13 ns after the top's register mean with no stage to remove, where
its lead should be 0.3 ns. A pin that the tree reaches too late now gets a
buffer of its own, fed from the point of its tree or of its group's delay
chain that brings its registers latest without passing the lead, each
candidate timed with the placement's parasitics. The stage next to each
pin then takes the size (``sg13g2_buf_2`` to ``sg13g2_buf_16``) that
brings the registers nearest the lead, in steps finer than a whole stage.
In a development run the four channels came to 0.27 to 0.31 ns ahead of
the top's register mean.

A spacing rule on the clock nets was measured and dropped. The clock wire
of the partition holds 3.8 pF of coupling in 8.2 pF (M3), about 0.6 mW, so
double spacing could save about 0.25 mW; applied to every clock net of
the partition it left global routing one cell over capacity beside the
SRAM stacks (GRT-0115, after the router had already dropped the rule on
two nets). The clock nets keep the default rule.

Clock gating
------------

The partition's registers load in most cycles (M4), so a gate there would
stop about 100 flops on average. The top's idle groups (M5) were gated on
the branch ``clock-gates``: seven groups, about 1,120 idle flops. The
locked benches pass on it, but the top's drawn mutants fall from 26 to 25
of 30, below the release bar, because mutant 22 (the clock of a pending
entry's gate inverted) is equivalent at the ports and the sign-off
command cannot prove it. That RTL therefore stays off this release (see
the branch's run record).

SRAM accesses
-------------

The workload selects each line-buffer bank only for an access that the
function needs (M6): 19,680 selections for 19,680 needed accesses, and no
selection without a read or a write. The top's FIFO and merge tables are
selected only with an access. Nothing was removed.

Ties and repair buffers
-----------------------

After placement and repair, ties of one kind within 40 um now share a cell,
eight pins at most; the scan_out ties stay alone for stitching to remove
(M7). The partition went from 2,094 ties to 415, the top from 3,607 to 794.

The partition's 944 repair buffers of the routing stage split 574 nets for
length alone (M8). That limit of 400 um is the fix for the SRAM stacks'
detours, which double the load of the line buffer's read-data registers
after detailed routing. Three ways to repair those nets at their cause
were routed from the clock-tree database of a development run:

.. list-table::
   :header-rows: 1

   * - Repair at routing
     - Buffers
     - After detailed routing, slow corner, nominal extraction
   * - 400 um length limit (kept)
     - 944 on 605 nets
     - no slew or capacitance miss
   * - capacitance margin 50%, no length limit
     - 102
     - read-data register 0.31 pF (limit 0.30), two SRAM data inputs 0.63 ns (limit 0.60)
   * - as above with a 700 um limit
     - 276
     - detailed routing had not converged after 46 rounds; stopped
   * - half the capacitance limit on 1,384 drivers at the SRAMs
     - 45
     - four read-data registers up to 0.33 pF

The kept limit costs about 0.5 mW in a partition (combinational power
5.6 mW against 6.1 mW with the margin alone, development estimate).

At the top a merge table's output read 74 fF against its 64 fF limit in a
development run, after the detailed router took its net round the SRAMs.
The top's routing repair now holds the SRAM outputs to half their limit.

Results
-------

The release 1.4 build (sign-off runs with ``--record``, SIGNOFF PASS with
27 and 29 checks; release runs SIGNOFF PASS) against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Group
     - ``pcu_chan``, 1.3
     - ``pcu_chan``, 1.4
     - Top's own, 1.3
     - Top's own, 1.4
   * - clock network
     - 10.625 mW
     - 3.638 mW
     - 28.062 mW
     - 12.858 mW
   * - registers
     - 8.656 mW
     - 8.566 mW
     - 15.410 mW
     - 15.148 mW
   * - combinational
     - 6.022 mW
     - 6.072 mW
     - 2.856 mW
     - 2.981 mW
   * - SRAMs
     - 17.713 mW
     - 17.711 mW
     - 8.570 mW
     - 8.570 mW
   * - total
     - 43.016 mW
     - 35.987 mW (-16.3%)
     - 226.960 mW
     - 183.505 mW (-19.1%)

The top's total counts the four partitions at 35.987 mW each. Nearly all
of the saving is in the clock networks: 6.99 mW in each partition (M1) and
15.20 mW in the top (M2), 43.2 mW in the block. The partitions' lead
stages of the top's ECO (below) cost 0.49 mW of that. The shared ties save no
measurable power; they take 1,679 cells from each partition and 2,813 from
the top.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - ``pcu_chan``, 1.3
     - ``pcu_chan``, 1.4
     - top, 1.3
     - top, 1.4
   * - cells
     - 562, 406 of them ``sg13g2_buf_16``, 170 dummy loads
     - 353: 247 ``sg13g2_buf_2``, 84 ``sg13g2_buf_4``, 4 ``sg13g2_buf_8``, 18 ``sg13g2_buf_16``
     - 1,383, 1,118 of them ``sg13g2_buf_16``
     - 1,019: 437 ``sg13g2_buf_2``, 361 ``sg13g2_buf_4``, 29 ``sg13g2_buf_8``, 186 ``sg13g2_buf_16``, 6 multiplexers
   * - levels
     - 13
     - 9
     - 36
     - 31
   * - mean register clock arrival, typical
     - 1.120 ns
     - 1.271 ns
     - 2.711 ns
     - 2.862 ns
   * - clock skew (sign-off)
     - 0.580 ns
     - 0.824 ns
     - 0.963 ns
     - 0.714 ns
   * - worst clock-pin slew, typical (limit 150 ps)
     - 46.6 ps
     - 106.8 ps
     - 90.7 ps
     - 111.5 ps
   * - worst clock-pin slew, slow
     - 71.1 ps
     - 170.1 ps
     - not read
     - 177.0 ps

Two sign-off misses of the first pass were fixed by scripted stages. The
partition's capture mode missed hold by 0.023 ns from ``scan_in[1]`` to
its chain's first register, which the new tree clocks late; the functional
constraints hold ``scan_in`` still, so no repair had seen that link. The
partition's ECO now puts a delay cell at the scan data pin of each register
that a scan input reaches (2 cells), and hold is +0.109 ns. At the top one
merge-table output read 64.1 fF against 64 fF after the routing stage's
half-limit repair; the top's ECO now buffers every SRAM output whose
extracted load exceeds 80% of its limit (2 outputs).

On the layout before the lead fix below, the own checks ``scan-sim``,
``scan-random`` (32 of 32 states in each of three seeds), ``fourstate``,
``check-physical``, ``flat-timing`` (setup +0.270 ns, hold +0.001 ns) and
``mutant-proofs`` (10 of 10 as required) passed.

``check-port-skew`` failed on that result in the functional mode at the
slow corner::

    summary func slow ports 808 registers 2883 failing 1608 worst_skew -1.145 limit 0.500 FAIL
    summary func fast ports 808 registers 2883 failing 0 worst_skew -0.424 limit 0.500 PASS

The clock-tree stage had aimed each partition 0.26 to 0.31 ns ahead of the
top's register mean on placement parasitics; routed, channel 0's
registers sat about 0.65 ns ahead at the slow corner, and its port
registers spanned 0.66 ns there. The sign-off runs left room to move them:
every path into a partition kept 0.31 ns of hold at the fast corner and
every path out of one 4.97 ns of setup at the slow corner. The top's ECO
now sets the lead again on its extracted parasitics, with delay stages
before each partition's clock pin until its registers sit 0.1 ns ahead of
the mean at the slow corner::

    eco: u_chan0 registers at 4.022 ns against the top's 4.725 ns, 6 stages, 4.603 ns after them
    eco: u_chan3 registers at 3.748 ns against the top's 4.725 ns, 9 stages, 4.633 ns after them

The top then ran again from its ECO, and the sign-off runs and own checks
below are those of that final layout::

    summary func slow ports 808 registers 2883 failing 0 worst_skew +0.423 limit 0.500 PASS
    summary func fast ports 808 registers 2883 failing 0 worst_skew +0.277 limit 0.500 PASS

Flat timing after it: setup +0.197 ns (func, slow), hold +0.074 ns (every
mode, fast); the pixel-side configuration crossing, which had read +0.001 ns
of hold before, is no longer the worst path. ``check-views`` still fails
and is listed::

    class input_hold func slow worst view 0.604 flat 0.536 (+0.068) pins 74 below 1.0 ns, most optimistic u_chan3/cut_x[2] +0.123 FAIL
    class insertion func slow u_chan3 view 1.782 flat 1.837 difference -0.055 FAIL

With the partitions clocked later, output hold passes (it failed in
release 1.3) and input hold comes within 1.0 ns of failing on 74 pins at
the slow corner, where the views' underated hold checks read up to
0.123 ns better than flat.

The layout pictures under ``runs/`` are drawn from this build.
