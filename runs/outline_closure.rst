Outline and closure runs
========================

The outline was re-derived for a 5:1 die at 53% starting utilization
(6,171.36 x 1,239.84 um, see *Floorplan* in the specification). The
partition lost 60.48 um of height, all of it from its two logic bands, and
the centre region lost 205 um of width, so its four SRAMs now stand in one
column. This record covers the runs that decided the new floorplan, the
partition's grid and the top's closure flow. Trials ran in their own build
folder at six threads beside the main build at eight, so their figures
differ slightly from the release run's.

Partition at the new height
---------------------------

The first route of the 1,081.08 um partition, with bands of 154.08 um,
had no global-route overflow and met setup by 0.215 ns after repair at
global route; detailed routing ended with no violation. Bands of 115 um
had overflowed and bands of 184 um had routed in the first outline.

Partition IR drop
-----------------

The sign-off IR check of the first outline read 0.735% (VDD) and 0.752%
(VSS) against 0.6%. Its voltage map, binned by 100 um, split the drop into
about 4.5 mV everywhere over the SRAM strips, about 2.3 mV more at the
step into the logic column, and about 1 mV across the column. The load
centroid (x = 624 um) is where the tap already was, so the tap stayed.

The partition's bench now runs a full-load workload first, which raised
the partition's power from 36.7 mW to 43.2 mW, and every figure below is
at that power.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Result
   * - 1
     - SRAM Metal5 straps carried on to the first TopMetal1 strap of their
       net in the logic column
     - 0.641% VDD, 0.698% VSS; 72 Metal5 shapes of VDD bridges overlapped
       the VSS straps' via stacks to the rails
   * - 2
     - as 1 with the bridges jogged clear of the via stacks, and TopMetal1
       straps of 15 um
     - global route overflowed in 1,163 cells: the 15 um via stacks to
       the rails blocked Metal2 to Metal5 across 58% of each row
   * - 3
     - as 2 with the via stacks to the rails held to three columns
     - 0.504% VDD, 0.523% VSS; no overflow, setup +0.259 ns at global
       route, no router violation

The first trial's overlaps were found by a script that compares the two
nets' Metal5 shapes, vias included; the grid stage now counts its bridges
and draws none that meets the other net.

Top closure flow
----------------

The first top route on the new floorplan stopped in legalization twice
(DPL-0036) on repair buffers that the router's repair had put over the
partitions. The first time they were on the nets from the pixel valid and
start-of-line input buffers, which feed both a partition's pixel pin
under the north edge and the top's capture control; the second time on
the port nets themselves, from the north-edge ports to those buffers. Both
kinds of net are now kept out of repair, as the pixel data nets already
were. Antenna repair needs them free and put some diodes beside the
partitions' north-edge pins, where no row is: those diodes are removed
again and their nets left to the antenna check.

.. list-table::
   :header-rows: 1

   * - Top route
     - Result
   * - first
     - stopped: 16 repair buffers over partitions (pixel valid and sol nets)
   * - second
     - stopped: 4 repair buffers over partitions (pixel port nets)
   * - third
     - detailed route with no violation; setup +0.252 ns and hold
       -0.128 ns at global route; 55 nets over the antenna ratio after
       detailed routing, by the flow's own check

A trial top route on the first partition of the new outline, with the
ECO stage, was signed off in full but for DRC (stopped after an hour):
setup -0.278 ns at slow inside the merge unit, where sign-off's slow corner
read 0.55 ns worse than the flow's extraction, and hold -0.154 ns at the
fast corner at the pixel inputs, which the top cannot buffer, with the
partitions now clocked at the top's register mean. The partitions were
then clocked 0.3 ns ahead of the mean, inside the 0.5 ns port-skew limit,
and the ECO keeps 0.6 ns of setup at the top; a second trial met setup in
every mode and hold in the functional mode, and missed hold by 0.04 ns at a
configuration synchronizer's first stage in shift. The ECO now puts a
delay cell at each of the four first stages.

Release build
-------------

The release build is a clean checkout of commit b5b4404 (the pending list
aside, its files are those of ffbbd62), built by
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The first attempt of
that build, at commit af89c2e, signed off the partition in every check but
DRC, which found 6 M5.b notches where Metal5 bridges ran beside their own
net's via stacks; the grid now keeps them 0.25 um away, and a script that
measures the gaps found the 6 in that database and none in the next.

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Release run
   * - ``pcu_chan``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (``--release``)
   * - ``fenugreek_pcu``
     - SIGNOFF FAIL, 25 passed (hold at the pixel valid inputs and one clock pin failed; antennas and the pixel port buffers open)
     - not run

.. figure:: fenugreek_pcu_release.png

   The routed top of the release build.

.. figure:: pcu_chan_release.png

   The routed partition of the release build, with its 15 um TopMetal1
   straps.
