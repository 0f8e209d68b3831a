Top level: routing convergence, clock tree and chains
=====================================================

The first top route (see *Top level: clock tree to the partitions and
routing*) stalled in detailed routing and missed hold at the partitions'
pixel inputs. This record covers the fixes that followed and the trial that
routed.

Detailed routing
----------------

A one-iteration detailed route of the stalled run's global-route database
wrote the violation markers that the stopped run never did. Sorted by layer
and place, nearly all lay over the four SRAMs in the centre of the die:

.. list-table::
   :header-rows: 1

   * - Markers after iteration 1
     - Count
     - Place
   * - Metal4 shorts to VSS
     - 500
     - over the SRAMs, on the macros' supply pins
   * - TopMetal1 shorts and spacing, signal to signal
     - 726
     - over the SRAMs
   * - Metal2 shorts and spacing
     - 2,400
     - centre and south band, cleared by later iterations

Two capacities that the global router counted do not exist. Over an SRAM,
Metal4 holds the macro's supply pins, 4.4 um wide every 8.8 um, and the
global router saw the gaps between the obstruction strips as free. On
TopMetal1 the tracks are 2.28 um apart, while a wire and its spacing take
3.28 um, so adjacent tracks cannot both be used. The route stage now gives
the global router a full Metal4 adjustment over each SRAM at the top and a
TopMetal1 adjustment of 0.45. The partitions' pins, which the first record
suspected, were not the cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Iteration 0
     - Iteration 10
     - Last
   * - stalled run
     - 15,625
     - 1,641
     - stopped after 10
   * - Metal4 and TopMetal1 capacity
     - 17,399
     - 124
     - 1 after 64 (TopMetal1 spacing)

Clock tree
----------

The hand-hung partition clock pins could not reach their target: every
group mux already sat later than the mean register arrival less the
partition's insertion delay. The partition's timing view carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its clock pin
(0.95 and 1.74 ns at slow), and the tree builder takes them as the pin's
insertion delay when the pin stays a sink. With the pins left on their nets,
on the same scan database:

.. list-table::
   :header-rows: 1

   * - Clock pin (slow, placement parasitics)
     - Hung by hand
     - Sink of the tree
   * - ``u_chan0/clk``
     - 2.886 ns
     - 2.866 ns
   * - ``u_chan1/clk``
     - 3.631 ns
     - 2.777 ns
   * - ``u_chan2/clk``
     - 3.093 ns
     - 2.682 ns
   * - ``u_chan3/clk``
     - 3.112 ns
     - 2.802 ns
   * - register mean
     - 3.630 ns
     - 4.455 ns

Hold at ``u_chan1``'s pixel inputs went from -1.061 ns to +0.857 ns (slow).
Two faults showed on the way. The builder put the SRAMs and the partition
of group 2 into one macro tree and clocked the partition 0.5 ns late, so
the SRAM clock pins now leave their nets before the tree and are hung
afterwards, 1.0 ns ahead of their tree's register mean. The step that moves
registers from trunk nets to leaves counted the partition as a register and
moved ``u_chan2``'s pin onto a leaf (4.95 ns), so blocks are now left out of
it.

At global route the first such run read setup -0.221 ns
(``u_pipe0.merge_flag_mask`` to ``u_merge.combine_peak``) and hold
-0.171 ns (``u_pending.entry_header`` to ``u_cut.header``). 151 registers
still hung on trunk nets, a leaf level ahead of their trees: within
``u_pending.entry_header`` the arrivals spread from 4.30 to 4.94 ns. Those
registers now get leaf buffers of their own. The group trees also came out
with different means, so each group mux drives a short chain of clock
buffers, one stage for every group and more for the earlier ones; the five
group means now lie within 0.06 ns (4.50 to 4.55 ns).

Scan chains
-----------

The crossing check searches the netlist with the mode's case analysis, and
at the top the scan enable pins follow the scan enable register rather than
the port. Chain links from pixel flops into ring flops were therefore read
as 396 functional crossings, and a link out of the ring domain's request
register made ``u_config_cdc.config_acknowledge`` look like the first stage
of a synchronizer. Group 4 now has one chain of its pixel flops (1,303) and
one of its ring flops (295). The stitching script checks that no chain link
joins two functional clocks; on the old database it reports 113 such links
and fails.

Comparison with the RTL
-----------------------

The 142 registers of ``u_pending`` that differed from the RTL were a naming
fault. Synthesis packed the eight 63-bit entries of ``entry_header`` into two
252-bit words, so the netlist's ``entry_header[1][0]`` was the RTL's entry
4, and the comparison paired it with entry 1. ``u_merge.queue_entry`` was
packed the same way. Synthesis now maps arrays to flip-flops before its
memory passes. The partition's netlist is unchanged by this, byte for byte.

Antenna rounds
--------------

The first route of the final top reached 0 detailed-route faults after 33
iterations, with 132 nets over the antenna ratio. Its first antenna round
(diodes and jumpers, then a detailed route of the touched nets) started at
5,426 faults and was still at 154 after 21 iterations, 83 of them Metal4
shorts, at about 1.5 min an iteration, and was stopped. Global-route repair
at the top now keeps a 30% ratio margin, and the rounds after detailed
routing add diodes only, which leaves the existing wires in place.

The stage now writes its clean detailed route as the result. The run
recorded here took that database from the stage's own checkpoint of the
stopped run (``5_2_route.odb``, 0 faults), which is what the stage writes
without rounds, then ran ``make top-final``.

Routed top
----------

``make top-final THREADS=8`` on the final partition's views, from synthesis
(after the array change) to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree, group means after the chains
     - 4.78 to 4.84 ns (slow, placement parasitics)
   * - global route
     - 0 overflow; setup -0.121 ns, hold -0.176 ns (-0.140 ns repairable)
   * - detailed route
     - 17,961 faults at iteration 0, 0 after 33 iterations
   * - antennas after detailed routing
     - 132 nets
   * - final, flow's own extraction
     - setup -0.548 ns, hold -0.088 ns; 135,404 instances, 474,618 um2

.. figure:: fenugreek_pcu_routed.png

   ``fenugreek_pcu`` routed: the four partitions, the merge and FIFO SRAMs
   in the centre and the south band of top logic.

.. figure:: fenugreek_pcu_congestion.png

   Global-route congestion of the top.

Sign-off of the routed top
--------------------------

``signoff run signoff/fenugreek_pcu.toml -j 12 --record`` on the routed top
took 31 min, 30 of them in DRC. A first whole run found the 295 crossings
from ``u_clock_ctrl.scan_enable`` into the ring flops' scan enables, which
are static in functional mode and now have a crossing entry. A trial that
bounded the paths between ``clk_shift_ring`` and ``clk_shift4`` in the
shift and capture constraints made things worse (chain 9's ports bounded to
8 ns, setup -17.26 ns, and 297 crossings), and was taken back. The
recorded run passes LVS, equivalence and the RTL comparison on every
register, output, clock and reset, gate-level simulation (24 of 24), the
bench, coverage, mutants, crossings, placement, grid, macros, power and the
constraint checks::

    SIGNOFF OPEN fenugreek_pcu (not signed off): 19 passed; open: equiv, rtl, routing, antenna, ir, drc, slack, clocks, electrical, constrained, levels

Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -1.121 ns (func, slow), -0.933 ns (shift, capture); hold
       -0.032 ns (func, fast), -0.771 ns (shift, capture)
     - 2 mm wires from the channel pipelines into the merge unit, which the
       top does not split; the ring and group 4 trees about 2 ns apart on
       one shift edge
   * - drc
     - 13 TM1.b
     - TopMetal1 spacing over the centre SRAMs, also in the routing check
       (11), not reported by the router
   * - antenna
     - 132 nets, ratio up to 287 against 200
     - no antenna rounds at the top
   * - clocks
     - clock-pin slew 439 ps at typical on 132 pins; ``clk_test`` drives
       the divider without a tree
     - long leaf nets of ``u_pending``
   * - electrical
     - 26 pins over slew, 13 over capacitance
     - the test_mode net left unbuffered under case analysis; configuration
       registers driving across the die
   * - ir
     - not measured
     - the taps on the partitions lie on the partitions' own TopMetal1
       pins, with no top wire over them
   * - equiv, rtl
     - 8 partition ``scan_in`` pins
     - stitching puts each group's top flops ahead of its partition
   * - constrained
     - ``scan_out[9:0]`` without an output delay in functional mode
     -
   * - levels
     - the partition's own run is open
     -

Own checks on the routed levels: the scan shift simulation through every
chain passes (88,354 bits), as do the random divider starts (three seeded
runs), the supply taps, TopMetal2 (no shape at either level), hold buffers
(1.13% and 4.37% of cell area) and shift IR at 1.25 times the shift power
(top 0.263% VDD and 0.379% VSS against its 1.25% share, partition 0.398% and
0.344% against 0.75%). Flat timing in sta gives the same worst slacks as
the sign-off run (``flat_timing_routed.txt``). The port-register skew check
fails in functional mode: the partitions' registers on port paths arrive
about 0.68 ns before the top's mean (worst +1.045 ns at slow against
0.5 ns). The tree builder takes the partition pin's insertion from the
view's clock-tree path arcs, which span 0.95 to 1.74 ns around the
partition's mean of 1.43 ns; how the rest of the gap arises was not
examined.
