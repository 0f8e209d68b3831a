Release 1.6
===========

Release 1.6 changes no RTL and no constraint. It puts antenna diodes
beside the SRAMs' inputs, keeps the partitions' diodes beside their pins
and the gates they drive after each timing repair, and adds an own check
of the antennas in the GDS with the macros' metal and gates counted. Both
levels were laid out again. Figures come from the release 1.6 build
unless a run below is named. It began as an empty build folder on a new
machine and was built stage by stage at 8 threads: the partition at
commit c4482d0, the top at commit 6a8485b and its ECO again at commits
2b9202a and 5d5a897. The
partition's stages ran again at each of these commits and gave the same
ECO database byte for byte, so its later stages did not run again.

The strict antenna check
------------------------

``make check-antenna`` runs a copy of the kit's antenna deck, made under
``build/`` at run time with three edits: a driver's or diode's diffusion
counts on a layer only when the metal up to that layer already joins it,
the flag that lets a net with any diode pass the higher limit is held at
0, and the deck finds its rule values in the kit. Each cumulative metal
marker carries its ratio; ``checks/antenna_verdict.py`` lists a gate
shape up to 220 against the limit of 200 as standing and fails anything
above it, any marker of another rule, and a report that is missing,
unread or lacks a rule. On made-up layouts (``make check-antenna-probe``,
now part of ``make test``)::

    FAIL antenna probe/bad: Ant.b_Metal2 ratio 300.7 against 200, gate shape at (0.72, 0.96) in antenna_probe
    summary antenna probe/bad markers 24 standing 2 failing 2 FAIL
    summary antenna probe/good markers 12 standing 2 failing 0 PASS

Before this release, the flow put a diode beside each input of a
partition and each gate that a partition drove, once, before timing
repair, and gave the SRAMs none. check_antennas, which the flow's repair
and the sign-off command read, does not count the wire inside an SRAM
(up to 41% of the limit, from the ANTENNAMAXAREACAR of the dual-port
macros' LEF) nor where a partition's driver joins a net.

SRAM inputs
-----------

``flow/block_diodes.tcl`` places an ``sg13g2_antennanp`` at each SRAM input
that is not driven by a tie cell and has no diode within 40 um, before the
routing stage's timing repair, again after its last hold repair, and in
the ECO. Tied inputs (BIST and delay pins) are left out: their tie cell is
shared among at most eight pins within 40 um and set at their centre. In
the partition the first pass placed 308 diodes and the second 16 (SRAM
inputs that repair had split from their diodes, and the BIST pins that
the detour buffers round the SRAM stacks drive); in its final database all
371 untied SRAM inputs have a diode on their net, 16.8 um from the pin at
the median and 46.7 um at most. Its ECO left 10 inputs whose diode lies
over 40 um away on nets at the fanout limit of 8 (counted, not placed).
The partition's strict antenna check passes::

    antenna pcu_chan stands: Ant.b_Metal4 ratio 201.7 against 200, gate shape at (928.05, 1074.53) in pcu_chan
    summary antenna pcu_chan markers 8 standing 2 failing 0 PASS

The standing gate is a hold buffer on the input ``pix_data[52]``, whose
net at the partition's level has no driver; at the top it is driven
through the pixel port buffer.

Partition outputs
-----------------

The first top build with SRAM diodes (commit c4482d0) failed the strict
check on two nets::

    FAIL antenna fenugreek_pcu: Ant.b_Metal4 ratio 246.8 against 200, gate at (4845.33, 125.54) in fenugreek_pcu
    FAIL antenna fenugreek_pcu: Ant.b_Metal4 ratio 271.1 against 200, gate at (4981.16, 125.54) in fenugreek_pcu
    summary antenna fenugreek_pcu markers 44 standing 6 failing 4 FAIL

Both are hold buffers (``sg13g2_dlygate4sd3_1``) on ``u_chan3``'s outputs
``row_data[4]`` and ``row_data[31]``, which hold repair inserted after the
diodes were placed: each net's diode stayed beside the register behind
the buffer, 180 to 270 um from it, and check_antennas, which counts the
partition pin's diffusion area on every layer, passed both. The
procedure now places the partitions' diodes too, on every pass: a diode
beside each partition input that has neither a diode within 40 um nor a
driver within 80 um, and beside each gate on a partition output that has
no diode within 40 um. On that build's ECO database it would have placed
190 (174 at hold buffers).

Slow SRAM inputs and clock leaves
---------------------------------

The top's recorded sign-off run on the build of commit 6a8485b failed two
checks::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_patch_fifo.u_sram_high.u_macro/A_DIN[8] 0.6708 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 293.94 ps (at most 150), u_cut.header[1]$_DFFE_PP_/CLK; 12 of 3492 pins over

``A_DIN[8]`` is driven by an ``sg13g2_buf_1`` 300 um away; the clock pins
are the five ``u_cut.header`` registers on ``clknet_leaf_21`` of group 3,
an ``sg13g2_buf_2`` whose net runs 800 um east to the clock buffer that
the clock-tree stage put in front of the port register
``u_cut.fifo_data[62]``. The ECO now sizes up, one step at a time and
before it sets the partition leads and port registers, the buffer or
inverter that drives an SRAM input over 0.45 ns or a clock net whose
clock pins read over 0.22 ns, both at the slow corner on its routed
parasitics (commits 2b9202a and 5d5a897; with 0.4 ns for the clock pins
the next run still failed at 179.8 ps on ``clknet_leaf_18``, an
``sg13g2_buf_4`` over 914 um). In the release 1.6 build::

    eco: u_patch_fifo.u_sram_high.u_macro/A_DIN[8] slew 0.670 ns, driver sized up 1 steps, now 0.347 ns
    eco: clock net clknet_leaf_18_u_clock_ctrl.u_mux_group3.clk_out_regs slew 0.310 ns, driver sized up 1 steps, now 0.162 ns
    eco: clock net clknet_leaf_21_u_clock_ctrl.u_mux_group3.clk_out_regs slew 0.492 ns, driver sized up 2 steps, now 0.145 ns
    eco: 10 slow-slew drivers sized up, 0 not buffers or inverters

Eight SRAM data inputs were sized, from 0.47 to 0.67 ns. The partition's
ECO sizes nothing.

Results
-------

Each sign-off run and own check ran once on the finished build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - partition sign-off, recorded and ``--release``
     - SIGNOFF PASS, 27 and 28
     - SIGNOFF PASS, 28 and 29
   * - top sign-off, recorded and ``--release``
     - SIGNOFF PASS, 29 and 30
     - SIGNOFF PASS, 30 and 31
   * - ``make check-antenna``, partition and top
     - not run
     - pass; worst standing 201.7 and 202.0
   * - partition setup and hold
     - +0.632 ns, +0.109 ns
     - +0.441 ns, +0.131 ns
   * - top setup, func, slow
     - +0.243 ns
     - +0.036 ns
   * - top hold, fast
     - +0.071 ns
     - +0.020 ns
   * - power at the workload, partition and top
     - 35.99 mW, 183.56 mW
     - 36.00 mW, 184.05 mW
   * - clock network power, top
     - 12.93 mW
     - 13.46 mW
   * - port skew (sign-off), top
     - 0.284 ns
     - 0.323 ns
   * - ``make check-port-skew``, func, slow
     - 0.422 ns
     - 0.334 ns
   * - ``make flat-timing``
     - setup +0.243 ns, hold +0.076 ns
     - setup +0.036 ns, hold +0.077 ns
   * - port registers delayed by the ECO
     - 19
     - 83
   * - antenna diodes, partition and top (results document)
     - 50 and 894
     - 359 and 957
   * - cell area, top
     - 457,369 um2
     - 457,673 um2

The top's sign-off notes that antenna diodes count as capacitance and not
as fanout. The changes in setup, hold, port registers and clock power
follow from the partition's new layout and views and from the ECO's
sizing; they were not traced further.

Own checks
----------

The own checks of ``make signoff`` were run one by one on the finished
build (``make -k scan-sim scan-random fourstate check-physical
mutant-proofs``, ``make -k flat-timing check-port-skew check-views`` and
``make check-antenna``). All passed but ``check-views``, which stays a
listed miss::

    PASS hold-buffers fenugreek_pcu: 983 hold buffers, 16,050 um2 of 457,673 um2 cell area = 3.51% (limit 10%), logs report 407 inserted, cells 982 sg13g2_dlygate4sd3_1, 1 sg13g2_buf_4
    PASS ir-shift fenugreek_pcu: VDD 2.23 mV = 0.186%, x1.25 = 0.232%, VSS 2.35 mV = 0.196%, x1.25 = 0.245% (share 1.25%), 36.20 mW at typ_1p20V_25C, extracted parasitics, build/fenugreek_pcu/6_final.odb
    summary func slow setup_wns 0.036 setup_tns 0.000 hold_wns 0.231 hold_tns 0.000
    summary shift fast setup_wns 4.905 setup_tns 0.000 hold_wns 0.077 hold_tns 0.000
    summary func slow ports 808 registers 2882 failing 0 worst_skew +0.334 limit 0.500 PASS
    class input_hold func slow worst view 0.536 flat 0.433 (+0.103) pins 83 below 1.0 ns, most optimistic u_chan3/cfg_threshold[3] +0.115 FAIL
    class insertion func slow u_chan0 view 1.783 flat 1.841 difference -0.058 FAIL
    summary antenna pcu_chan markers 8 standing 2 failing 0 PASS
    summary antenna fenugreek_pcu markers 20 standing 4 failing 0 PASS
    mutant proofs: 10 of 10 as required

``scan-sim`` compared 88,358 bits, ``scan-random`` settled from 32 of 32
states in each of three seeds after at most 4 cycles, and ``fourstate``
passed. The top's standing gate shapes are a register of ``u_cut`` (200.7)
and a gate inside ``u_patch_fifo``'s high SRAM (202.0) on Metal3.
``make test`` ran in a clone of commit 7476402 through ``.ci/run`` with
4 threads and passed (21 minutes); it was not run again on the later
commits, which change the ECO, the verdict's wording and the documents.
``make handoff`` was not run on this build.
