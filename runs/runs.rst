Runs
====

One row for each run that decided something. Timing is at the slow corner
for setup and the fast corner for hold, in functional mode, from placement
parasitics up to the clock tree and from extracted parasitics once routed
in detail. Area is the standard-cell area without the SRAMs, fill and the
partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - ``pcu_chan``
     - clock tree and repair
     - +0.22 ns
     - 0
     - +0.04 ns
     - 
     - 
     - 217,565 um2
     - `Partition global routing <partition_routing.rst>`_
   * - ``pcu_chan``
     - global route, stopped on overflow
     - 
     - 
     - 
     - 2,408
     - 
     - 
     - `Partition global routing <partition_routing.rst>`_
   * - ``pcu_chan``
     - detailed route and GDS, experiment outside the flow
     - -0.73 ns
     - -4.93 ns
     - -0.20 ns
     - 2,408
     - 929
     - 220,352 um2
     - `Partition global routing <partition_routing.rst>`_
   * - ``fenugreek_pcu``
     - placement and scan, trial on the placed partition's view
     - +0.06 ns
     - 0
     - 
     - 
     - 
     - 
     - `Top-level clock tree trial <top_clock_tree.rst>`_
   * - ``fenugreek_pcu``
     - clock tree, stopped in legalization after hold repair
     - 
     - 
     - -0.28 ns
     - 
     - 
     - 
     - `Top-level clock tree trial <top_clock_tree.rst>`_
   * - ``pcu_chan``
     - detailed route, fill and GDS (taller bands, write register per band)
     - -0.035 ns
     - -0.061 ns
     - +0.066 ns
     - 0
     - 0
     - 242,781 um2
     - `Partition routed <partition_route.rst>`_
   * - ``fenugreek_pcu``
     - placement on the routed partition's view (partition 1,141.56 um high)
     - +0.134 ns
     - 0
     - -0.692 ns (before the tree)
     - 
     - 
     - 
     - `Placement of both levels <placement.rst>`_
   * - ``pcu_chan``
     - global route, Metal5 joining straps at 15.12 um pitch (three trials)
     - 
     - 
     - 
     - 1,272 / 30 / 17
     - 
     - 
     - `Partition closure <partition_closure.rst>`_
   * - ``pcu_chan``
     - detailed route and GDS, joining straps at 30.24 um (sign-off run)
     - met (func), -0.256 ns (capture)
     - 
     - -0.227 ns (slow)
     - 0
     - 0
     - 257,710 um2
     - `Partition closure <partition_closure.rst>`_
   * - ``pcu_chan``
     - detailed route and GDS, SRAM clock lead (recorded sign-off run)
     - -0.025 ns
     - 
     - -0.024 ns (slow)
     - 0
     - 0
     - 257,055 um2
     - `Partition closure <partition_closure.rst>`_
   * - ``fenugreek_pcu``
     - global route, pixel port buffers over the partitions
     - 
     - 
     - 
     - 15,116
     - 
     - 
     - `Top level: clock tree and routing <top_route.rst>`_
   * - ``fenugreek_pcu``
     - global route, FIFO across the south band
     - 
     - 
     - 
     - 5,745
     - 
     - 
     - `Top level: clock tree and routing <top_route.rst>`_
   * - ``fenugreek_pcu``
     - detailed route, stopped (not converging)
     - +0.056 ns (global route)
     - 0
     - -0.935 ns (pixel inputs)
     - 0
     - 1,641
     - 
     - `Top level: clock tree and routing <top_route.rst>`_
   * - ``pcu_chan``
     - detailed route and GDS, setup margin 0.3 ns (sign-off run)
     - +0.427 ns
     - 0
     - -0.210 ns (slow)
     - 0
     - 0
     - 248,841 um2
     - `Partition closure <partition_closure.rst>`_
   * - ``pcu_chan``
     - detailed route and GDS, SRAM lead 1.0 ns, hold margin 0.15 ns (recorded sign-off run)
     - +0.319 ns
     - 0
     - -0.004 ns (slow)
     - 0
     - 0
     - 250,648 um2
     - `Partition closure <partition_closure.rst>`_
   * - ``fenugreek_pcu``
     - detailed route trial, Metal4 and TopMetal1 capacity, partition pins as tree sinks; stopped in the antenna rounds
     - +0.018 ns (global route)
     - 0
     - -0.201 ns (global route)
     - 0
     - 1
     - 
     - `Top level: routing convergence <top_closure.rst>`_
   * - ``fenugreek_pcu``
     - detailed route, GDS and whole sign-off run (recorded)
     - -1.121 ns
     - -15.1 ns
     - -0.032 ns (fast); -0.771 ns (shift, slow)
     - 0
     - 0 (router), 13 TM1.b (DRC)
     - 474,618 um2
     - `Top level: routing convergence <top_closure.rst>`_
   * - ``pcu_chan``
     - new outline (1,081.08 um high), global and detailed route
     - +0.215 ns (global route)
     - 0
     - +0.150 ns (global route)
     - 0
     - 0
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``pcu_chan``
     - grid trial 1: Metal5 bridges (IR 0.641% / 0.698%)
     - +0.197 ns (global route)
     - 0
     - +0.150 ns (global route)
     - 0
     - 0
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``pcu_chan``
     - grid trial 2: 15 um TopMetal1 with full-width via stacks; stopped on overflow
     - 
     - 
     - 
     - 1,163
     - 
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``pcu_chan``
     - grid trial 3: 15 um TopMetal1, via stacks of three columns (IR 0.504% / 0.523%)
     - +0.259 ns (global route)
     - 0
     - +0.152 ns (global route)
     - 0
     - 0
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``fenugreek_pcu``
     - new outline, two routes stopped in legalization on buffers over the partitions
     - 
     - 
     - 
     - 
     - 
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``fenugreek_pcu``
     - new outline, detailed route, ECO and sign-off run on the first partition of the new outline
     - -0.278 ns
     - -3.39 ns
     - -0.154 ns (fast, pixel inputs)
     - 0
     - 0 (router)
     - 
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``pcu_chan``
     - release build, recorded and release sign-off runs: SIGNOFF PASS
     - +0.527 ns
     - 0
     - +0.033 ns (fast, shift)
     - 0
     - 0
     - 247,546 um2
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``fenugreek_pcu``
     - release build, recorded sign-off run: SIGNOFF FAIL, 25 passed
     - +0.137 ns
     - 0
     - -0.045 ns (fast, pixel valid inputs)
     - 0
     - 0
     - 495,823 um2
     - `Outline and closure runs <outline_closure.rst>`_
   * - ``fenugreek_pcu``
     - trial 1: north row and pixel port buffers, detailed route, ECO and sign-off run: 26 passed
     - -0.033 ns
     - -0.033 ns
     - +0.005 ns
     - 0
     - 0
     - 507,900 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - trial 2: ECO on sign-off's scaled parasitics, sign-off of slack, clocks, electrical, antenna
     - +0.088 ns
     - 0
     - +0.005 ns
     - 0
     - 0
     - 
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - trial 3: leaf groups with the builder's repeaters, same four checks
     - +0.102 ns
     - 0
     - -0.034 ns (fast, shift, configuration crossing)
     - 0
     - 0
     - 
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - trial 4: port-register clocks and configuration delay cells (six threads), same four checks: all pass
     - +0.141 ns
     - 0
     - +0.061 ns
     - 0
     - 0
     - 
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``pcu_chan``
     - release 1.1 build, recorded and release sign-off runs: SIGNOFF PASS
     - +0.527 ns
     - 0
     - +0.033 ns (fast, shift)
     - 0
     - 0
     - 247,546 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - release 1.1 build, recorded sign-off run: SIGNOFF PASS, 29 passed; flat timing and shift IR missed
     - +0.141 ns
     - 0
     - +0.061 ns (fast, capture)
     - 0
     - 0
     - 508,897 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - release 1.1 layout with the corrected functional constraints: recorded run SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed; flat timing met
     - +0.141 ns
     - 0
     - +0.061 ns (fast, capture)
     - 0
     - 0
     - 508,897 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - development build of 9a53195 (straps at the row ends), sign-off run: SIGNOFF PASS, 31 passed; own shift IR 0.232%
     - +0.080 ns
     - 0
     - +0.055 ns (fast, capture)
     - 0
     - 0
     - 509,830 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``pcu_chan``
     - release 1.2 build, recorded and release sign-off runs: SIGNOFF PASS (27 and 28 passed)
     - +0.527 ns
     - 0
     - +0.033 ns (fast, shift)
     - 0
     - 0
     - 247,546 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - release 1.2 build, recorded and release sign-off runs: SIGNOFF PASS (29 and 30 passed); every own check passed
     - +0.080 ns
     - 0
     - +0.055 ns (fast, capture)
     - 0
     - 0
     - 509,830 um2
     - `Top open items after release 1.0 <top_open_items.rst>`_
   * - ``fenugreek_pcu``
     - development run, views with derated setup and hold checks: stopped at global route
     - 
     - 
     - 
     - 16 gcells (north row over ``u_chan3``)
     - 
     - 
     - `Release 1.3 <release_1_3.rst>`_
   * - ``fenugreek_pcu``
     - development run, views with derated setup checks: stopped at the global-route repair (DPL-0036)
     - -2.285 ns at global route (``u_chan3/pix_data[26]``)
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.3 <release_1_3.rst>`_
   * - ``fenugreek_pcu``
     - development run, pixel nets and their branches kept out of hold repair: stopped by hand after global route
     - +0.326 ns at global route
     - 
     - -0.198 ns at global route (``u_capture_ctrl.valid_port[2]``)
     - 0
     - 
     - 
     - `Release 1.3 <release_1_3.rst>`_
   * - ``pcu_chan``
     - release 1.3 build, recorded and release sign-off runs: SIGNOFF PASS (27 and 28 passed)
     - +0.527 ns
     - 0
     - +0.033 ns (fast, shift)
     - 0
     - 0
     - 247,546 um2
     - `Release 1.3 <release_1_3.rst>`_
   * - ``fenugreek_pcu``
     - release 1.3 build, recorded and release sign-off runs: SIGNOFF PASS (29 and 30 passed); make check-views fails on one pin
     - +0.179 ns
     - 0
     - +0.074 ns (fast, shift and capture)
     - 0
     - 0
     - 510,676 um2
     - `Release 1.3 <release_1_3.rst>`_
   * - ``pcu_chan``
     - development run of the new clock tree and shared ties, sign-off power check only: 35.99 mW
     - 
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.4 <release_1_4.rst>`_
   * - ``fenugreek_pcu``
     - development run on those views, sign-off slack, clocks, electrical and power: one SRAM output at 74 fF (limit 64 fF), own power 39.10 mW
     - +0.240 ns
     - 0
     - +0.075 ns
     - 0
     - 
     - 
     - `Release 1.4 <release_1_4.rst>`_
   * - ``pcu_chan``
     - release 1.4 build, first sign-off run: hold -0.023 ns in capture mode from ``scan_in[1]``; stopped
     - 
     - 
     - -0.023 ns (capture, slow)
     - 0
     - 
     - 
     - `Release 1.4 <release_1_4.rst>`_
   * - ``fenugreek_pcu``
     - release 1.4 build, first sign-off run: SRAM output 64.1 fF against 64 fF; stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - `Release 1.4 <release_1_4.rst>`_
   * - ``pcu_chan``
     - release 1.4 build, recorded and release sign-off runs: SIGNOFF PASS (27 and 28 passed)
     - +0.632 ns
     - 0
     - +0.109 ns (fast, func and capture)
     - 0
     - 0
     - 220,217 um2
     - `Release 1.4 <release_1_4.rst>`_
   * - ``fenugreek_pcu``
     - release 1.4 build before the ECO's partition leads, recorded sign-off run: SIGNOFF PASS (29 passed); make check-port-skew fails (1.145 ns at func slow)
     - +0.270 ns
     - 0
     - +0.075 ns (fast, shift and capture)
     - 0
     - 0
     - 457,691 um2
     - `Release 1.4 <release_1_4.rst>`_
   * - ``fenugreek_pcu``
     - release 1.4 build, recorded and release sign-off runs: SIGNOFF PASS (29 and 30 passed); make check-views fails
     - +0.197 ns
     - 0
     - +0.074 ns (fast, shift and capture)
     - 0
     - 0
     - 458,484 um2
     - `Release 1.4 <release_1_4.rst>`_
   * - ``fenugreek_pcu``
     - release 1.5 build, first sign-off run: setup -0.007 ns (merge loop) and port skew 0.560 ns after the ECO routed every net again; stopped
     - -0.007 ns
     - -0.007 ns
     - 
     - 0
     - 0
     - 
     - `Release 1.5 <release_1_5.rst>`_
   * - ``fenugreek_pcu``
     - release 1.5 build, ECO rerouting only changed nets (1d35bd6), recorded sign-off run: port skew 0.563 ns (clocks); make check-port-skew fails (0.533 ns)
     - +0.239 ns
     - 0
     - +0.064 ns (fast, shift and capture)
     - 0
     - 0
     - 456,780 um2
     - `Release 1.5 <release_1_5.rst>`_
   * - ``fenugreek_pcu``
     - release 1.5 build, ECO delaying early top port registers (03fd162), recorded sign-off run: SIGNOFF PASS (29 passed); make check-port-skew fails (0.533 ns, partition configuration pins)
     - +0.212 ns
     - 0
     - +0.065 ns (fast, shift and capture)
     - 0
     - 0
     - 456,884 um2
     - `Release 1.5 <release_1_5.rst>`_
   * - ``pcu_chan``
     - release 1.5 build, recorded and release sign-off runs: SIGNOFF PASS (27 and 28 passed); layout of release 1.4
     - +0.632 ns
     - 0
     - +0.109 ns (fast, func and capture)
     - 0
     - 0
     - 220,217 um2
     - `Release 1.5 <release_1_5.rst>`_
   * - ``fenugreek_pcu``
     - release 1.5 build (bf1d0b0), recorded and release sign-off runs: SIGNOFF PASS (29 and 30 passed)
     - +0.243 ns
     - 0
     - +0.071 ns (fast, shift and capture)
     - 0
     - 0
     - 457,369 um2
     - `Release 1.5 <release_1_5.rst>`_
   * - ``pcu_chan``
     - release 1.6 build (c4482d0, SRAM diodes), recorded and release sign-off runs: SIGNOFF PASS (28 and 29 passed); make check-antenna passes
     - +0.441 ns
     - 0
     - +0.131 ns (fast, every mode)
     - 0
     - 0
     - 221,954 um2
     - `Release 1.6 <release_1_6.rst>`_
   * - ``fenugreek_pcu``
     - release 1.6 build, first top (c4482d0): make check-antenna fails on two partition outputs into hold buffers (246.8 and 271.1 against 200); stopped
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `Release 1.6 <release_1_6.rst>`_
   * - ``fenugreek_pcu``
     - release 1.6 build (6a8485b, partition diodes after each repair), recorded sign-off run: SIGNOFF FAIL (electrical, SRAM input slew 0.671 ns; clocks, 294 ps at typical)
     - +0.071 ns
     - 0
     - +0.023 ns (fast, shift and capture)
     - 0
     - 0
     - 457,570 um2
     - `Release 1.6 <release_1_6.rst>`_
   * - ``fenugreek_pcu``
     - release 1.6 build (2b9202a, ECO sizing at 0.4 ns for clock pins), recorded sign-off run: clocks fail (179.8 ps at typical); stopped
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `Release 1.6 <release_1_6.rst>`_
   * - ``fenugreek_pcu``
     - release 1.6 build (5d5a897), recorded and release sign-off runs: SIGNOFF PASS (30 and 31 passed); make check-antenna passes
     - +0.036 ns
     - 0
     - +0.020 ns (fast, shift and capture)
     - 0
     - 0
     - 457,673 um2
     - `Release 1.6 <release_1_6.rst>`_
