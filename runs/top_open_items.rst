Top open items after release 1.0
=================================

Trials on the top after the release 1.0 build (commit b5b4404), each on
the release 1.0 partition views (byte for byte the same: a partition rerun
with this record's flow files gave the same routed database, LEF and
Liberty views). Each trial is a ``make top-final`` run in a development
build with the partition's stages held, followed by the sign-off command on
the top (``signoff run signoff/fenugreek_pcu.toml``, whole or with
``--only``). Figures are from the command unless a flow report is named.

Release 1.0 left the top with four items: hold at the pixel valid inputs
(-0.045 ns, fast), one clock pin's slew (154.4 ps against 150 ps), 54 nets
over the antenna ratio, and the electrical items (256 unbuffered pixel
ports; ``scan_in[6]`` and ``scan_in[7]`` at 3.39 ns of slew).

Trial 1: north row, pixel port buffers, scan inputs freed
---------------------------------------------------------

Changes, at their causes:

- Port buffers. The partitions stood against the core's north edge, so no
  top cell could sit between a pixel port and its partition pin. The core
  now ends one row (3.78 um) above the partitions' 10 um keep-out; the die
  is unchanged (6,171.36 x 1,239.84 um), and the north core margin is
  3.78 um. Each of the 264 pixel ports gets a size-2 buffer in that row
  under its pin, and the valid and start-of-line branches to the capture
  control a size-4 buffer at the centre region's upper corner, so that
  their 1.2 to 2.5 mm runs lie in the row and repair repeats them. The
  pixel nets are no longer kept out of repair.
- Scan inputs. Repair leaves a net under case analysis alone, and the
  functional constraints hold ``scan_in`` at 0; global-route repair now
  frees them, as it does ``test_mode``.
- Pixel valid hold. The ECO's size-8 drivers on the pixel valid and
  start-of-line nets, which caused the hold miss, are gone.
- Clock leaves. The trunk registers' leaf buffers took eight registers in
  the net's own order, one group spanning 1.1 mm; groups are now formed by
  distance.
- Antennas. Three antenna rounds after the top's detailed route.

Results:

- Placement check: the row holds 264 port buffers and 8 branch buffers; the
  grid reaches it (720 VDD and 595 VSS vias in the row).
- Global route: setup -0.366 ns (release 1.0: +0.009 ns), no overflow.
- Antenna rounds after the detailed route: 73 nets, then 5, 3 and 1, with no
  routing faults.
- ECO: the setup repair stopped with RSZ-0074 (no global-route tree for a
  three-pin net in the merge unit) in its buffer move. The ECO now repairs
  setup at the top by sizing and pin swaps only, and the antenna rounds
  moved behind the ECO (their diodes are on nets that the ECO's incremental
  global route then lacks). Rerun from the detailed route: setup +0.614 ns
  in the ECO's own timing.
- Sign-off (26 passed): electrical passes (every port buffered, no slew
  miss); DRC, LVS, IR, routing and goals pass. Open: setup -0.033 ns (func,
  slow, ``u_merge.record_peak[14]`` to ``u_merge.queue_entry[1][2]``), one
  antenna net (``u_pipe3.chan_row_data[46]``, ratio 243 against 200), clock
  slew 272.4 ps on 8 pins (``u_cut.row_hold[28]``) and port skew 0.561 ns
  (``u_cut.fifo_data[30]``). Hold passes in every mode.

Causes found in trial 1
-----------------------

- Setup gap: sign-off times the slow corner with 1.12 times the extraction
  rules' capacitance and the fast corner with 0.88 times, and the ECO read
  nominal parasitics. An STA session on the trial's routed database read
  the merge path at +0.50 ns on nominal parasitics and -0.03 ns with
  ``adjust_rc`` at 1.12 (sign-off: -0.033 ns). The ECO at the top now reads
  parasitics scaled as sign-off's, and keeps 0.15 ns of setup.
- Clock slew: the tree builder's own repeaters on long clock nets
  (``wire*``, from ``-repair_clock_nets``) drove 20 registers that the leaf
  grouping skipped, one 1.3 mm from its driver.
- Port skew: the last register of one scan chain (``u_cut.fifo_data[30]``),
  which drives ``scan_out`` under the functional mode's output budget, sat
  on a leaf 0.56 ns ahead of the tree's mean.
- Antenna net: a hold buffer's input 115 um along Metal3 from a partition
  pin; five rounds of repair put diodes 20 um away that the router joined
  over Metal4, beyond the part of the net that breaks the rule.
- Pipeline regions: the placer held no cell to the outer pipeline regions
  (none of ``u_pipe0``'s 251 cells lay inside its region in the release 1.0
  build). Placement without the regions was identical instance for
  instance (25,247 instances). A trial with the regions' cells in groups,
  which the placers do honour, stopped in detailed placement (DPL-0036,
  repeaters of the band that could not be legalized). The regions are no
  longer written.

Trial 2: scaled parasitics in the ECO
-------------------------------------

The ECO rerun on trial 1's detailed route with the scaled parasitics: setup
-0.175 ns before repair, +0.146 ns after it (sizing only), hold +0.078 ns.
Sign-off (``--only slack,clocks,electrical,antenna``): slack passes in every
mode and corner (setup +0.088 ns, hold +0.005 ns); electrical passes; the
antenna net and the clock items remain as in trial 1.

A stand-alone run of the gate-diode step on trial 2's routed database (a
diode in the row beside each gate that still breaks the rule, the net
routed again from an incremental global route) took the antenna nets from
1 to 0 with no routing faults. The ECO now runs it after its antenna rounds.

Trial 3: leaf groups with the builder's repeaters
-------------------------------------------------

Trial 1's flow with the scaled ECO and the leaf grouping that also takes
the registers on ``wire*`` clock nets (six threads). Sign-off (``--only``):
clock-pin slew passes at every pin; antennas and electrical pass; setup
+0.102 ns. Open: port skew 0.577 ns at ``u_cut.fifo_data[30]``, and hold
in shift and capture at fast, -0.034 ns from ``u_config_cdc.config_held``
to ``u_config_cdc.pixel_config`` (20 of 97 bits: the ring's and group 4's
shift trees end up to 0.35 ns apart there, and the data path is one gate).

- The clock-tree stage now hangs each port register that arrives more than
  0.3 ns before its tree's mean on a buffer of its own, fed from the tree's
  buffer that brings it nearest the mean. A run of the clock-tree stage
  alone on trial 3's scan database found one such register,
  ``u_cut.fifo_data[30]`` (0.51 ns early in the stage's own timing), and
  moved it.
- The ECO now puts a delay cell at the D input of each pixel-side
  configuration register, as it does at the synchronizers' first stages.

These two changes ran together in trial 4 (six threads; the release build
runs at eight): the sign-off command passed slack (setup +0.141 ns, hold
+0.061 ns), clocks, electrical and antenna. Its ECO delayed 101 registers
of the configuration crossing; its antenna rounds went from 48 nets to 1,
and the gate-diode step took the last one.

Release 1.1 build
-----------------

A clean checkout of commit 3a59649 (the changes above), built by
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 148 minutes, with other
runs beside it. Exit status 1.

- ``pcu_chan``: recorded run SIGNOFF PASS, 27 passed; release run
  (``--release``) SIGNOFF PASS, 28 passed. The partition's final DEF,
  netlist, scan chains, LEF and Liberty views are byte for byte those of
  release 1.0 (the GDS files differ; they were not compared further).
- ``fenugreek_pcu``: recorded run SIGNOFF PASS, 29 passed. Setup +0.141 ns
  (func, slow), +1.433 ns (shift and capture, slow); hold +0.061 ns
  (capture, fast), +0.074 ns (func, fast); clock-pin slew 104.9 ps; port
  skew 0.377 ns; IR drop 0.771% (VDD) and 0.702% (VSS); no antenna net; DRC
  and LVS clean. The ECO delayed 101 registers of the configuration
  crossing and hung one early port register; its antenna rounds and the
  gate-diode step left no net over the ratio.
- Own checks: scan shift (88,354 bits), divider starts (three seeds, 32 of
  32 states), four-state, TopMetal2, taps, hold buffers (1.06% and 3.01%),
  partition shift IR and port skew pass. Two fail:

  - flat timing, func, slow: -0.175 ns from ``u_clock_ctrl.scan_enable`` to
    a partition's SRAM enable (``u_chan3``, bank 2, ``A_MEN``). The top's
    sign-off met the same path by +0.161 ns on the partition's view. The
    register's only input is the ``scan_en`` port, which the functional
    constraints hold at 0, so its output is constant in functional mode;
    the constraints held only the port. The partition's slow view is also
    optimistic on this arc: with the view written on parasitics scaled as
    sign-off's (1.12 times the capacitance) its setup arc rose from
    2.359 ns to 2.454 ns, about a third of the gap to flat timing.
  - top shift IR: 1.716% on VDD at 1.25 times against 1.25% (see the
    pending list): two size-16 clock buffers of the clk_pix delay chain on
    one rail segment at the centre region's west edge.

Commit 7c51368 holds the scan enable register's output at 0 in the
functional constraints, as the shift constraints hold it at 1, and the flow
frees it with the port in every stage, so that the stages time and repair
as before. It drops the functional static crossing entry for the register,
which the case value replaces (the crossings check failed on it with the
case value). On the release 1.1 layout with these constraints:

- the top's recorded sign-off run (``--out`` of its own): SIGNOFF PASS, 29
  passed, setup +0.141 ns (func, slow), hold +0.061 ns (capture, fast),
  27,335 timed endpoints (30,817 before: the scan enable register's
  fan-out is no longer timed in functional mode);
- flat timing passes in every mode and corner (func, slow: setup
  +0.141 ns, hold +0.219 ns; capture, fast: hold +0.060 ns);
- the port-skew check passes in every mode and corner (worst 0.490 ns,
  func, slow);
- the top's release run (``--release``, after the recorded run): SIGNOFF
  PASS, 30 passed, with the release bars (bench 17 of 17, lines 99.4%,
  branches 99.2%, mutants 86.7% and 90%) and the recorded figures matched.

A clean build of 7c51368 was started after it. Its synthesis, floorplan,
grid, placement and scan databases were byte for byte those of release
1.1; its clock-tree database differed in one clock buffer's orientation
(``clkbuf_1_1_3_u_clock_ctrl.u_mux_group3.clk_out_regs``, MY against R0;
instances, locations and connections were otherwise the same), since the
clock-tree stage read the constraints a second time without freeing the
pin. Commit bb308f9 frees it there too. Its clock-tree stage, run alone on
that build's scan database, wrote a database byte for byte release 1.1's.
The build was stopped there; the routing, ECO and final stages of bb308f9
were not run.

Top shift IR: straps at the row ends
------------------------------------

The release 1.1 build's own shift IR check read 16.47 mV on VDD (1.716% at
1.25 times, against the top's share of 1.25%). The worst nodes lay on one
Metal1 rail at the centre region's west edge, which also carries two
size-16 buffers of the clk_pix delay chain. The cause is in the grid: the
centre region's rows begin 29.2 um west of its first VDD strap (and end
29.2 um east of its last one), so their rails are fed from one side only,
while a rail between two straps of its net has no point further than
23.2 um (half the gap between them) from a feed. The same holds, by
smaller margins, where rows end at the centre memories and at both ends of
the south band and the north row (VSS, 32.8 um).

Commit 9a53195 adds ``flow/edge_straps.tcl``: after pdngen, each run of
rows that end at one x gets a 5 um TopMetal1 strap of each net whose
nearest strap over those rows is further than 23.2 um from the end, as
close to the end as the other straps allow (2.5 um apart), with the grid's
own via stack at each of the net's rails under it. At the top it draws ten
straps (the 2_2_pdn log): VDD at the centre region's two edges (147 via
stacks each) and beside the four memory edges, VSS at the south band's and
the north row's two ends. The partition keeps its grid: its one such run
(VDD, 26.6 um) has no room for a strap within reach beside the other
net's 15 um strap, and its IR passes.

- Trial on the release 1.1 layout: the ten straps and their via stacks
  added to its final database, and the own check run with the release
  1.1 build's shift activity and partition shift power: VDD 2.25 mV
  (0.235% at 1.25 times), VSS 2.84 mV (0.296%). The straps were not
  routed around in this trial.
- Development build of 9a53195 (the partition's stages held at the
  release 1.1 build's, which this commit does not change): placement and
  clock-tree reports equal to release 1.1's; detailed route with no
  violation; the ECO's antenna rounds left no net over the ratio. Own
  shift IR check (``make check-ir-shift``, new shift simulation of this
  netlist): the top passes with VDD 2.22 mV (0.232% at 1.25 times) and
  VSS 2.83 mV (0.295%), the partition with 0.181% and 0.199%.

Release 1.2 build
-----------------

A clean checkout of commit 9a53195, built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in 136 minutes, with other runs beside it. Exit
status 0: both levels SIGNOFF PASS and every own check passed. The
partition's final database, DEF, netlist, scan chains, LEF and Liberty
views are byte for byte those of release 1.1; the top's final database,
DEF and netlist are byte for byte those of the development build above.

- ``pcu_chan``: recorded run SIGNOFF PASS, 27 passed; release run
  (``--release``, after the build) SIGNOFF PASS, 28 passed (bench 11 of
  11, lines 99.1%, branches 99.0%, mutants 90% and 100%).
- ``fenugreek_pcu``: recorded run SIGNOFF PASS, 29 passed; release run
  SIGNOFF PASS, 30 passed (bench 17 of 17, lines 99.4%, branches 99.2%,
  mutants 86.7% and 90%, recorded figures matched). Setup +0.080 ns
  (func, slow, ``u_merge.record_peak[14]`` to ``u_merge.queue_entry[1][47]``),
  +1.407 ns (shift and capture, slow); hold +0.055 ns (capture, fast, the
  ``scan_en`` port to the scan enable register), +0.074 ns (func and
  shift, fast); clock-pin slew 91.8 ps; port skew 0.385 ns; IR drop
  0.656% (VDD) and 0.705% (VSS); no antenna net; DRC and LVS clean; cell
  area 509,830 um2.
- Own checks, all passed: scan shift (88,354 bits), divider starts (three
  seeds, 32 of 32 states, at most 4 cycles), flat timing in every mode and
  corner (func, slow: setup +0.080 ns; capture, fast: hold +0.054 ns),
  four-state, TopMetal2, taps, hold buffers (1.06% and 3.21%), shift IR
  (partition 0.181% and 0.199%, top 0.232% and 0.295% at 1.25 times) and
  port skew (worst 0.482 ns, func, slow, against 0.5 ns).

Against release 1.1, setup at the top fell from +0.141 ns to +0.080 ns on
a path inside the merge unit; placement and the clock tree are unchanged
(their reports are equal), so the difference is in the routes that the
new via stacks moved. The functional IR drop fell from 0.771% to 0.656% on
VDD.
