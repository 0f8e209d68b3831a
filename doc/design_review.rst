Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through later. Each row gives the failing
case, its severity, the fix now in the specification, and the bench run or
flow step that covers it. Bench runs are named as in the bench's plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the largest offsets (``D_max`` = 1,039) a window has about 100
       words between its last word and the overwrite of its first. A
       record that closed only when the next line passed it untouched, or
       five lines below a peak on its top line, missed that deadline and
       was dropped with an empty table.
     - serious
     - A record leaves the merge when it is written in line
       ``peak_line + 3``; later flags of the event open a new record.
     - ``offsets_max`` (ten-line scratch near pixel 20, tall event at
       ``peak_x`` 0, five-line event peaked on its top line), exact, no
       drop
   * - R2
     - Per-group partial records gave two packets for one event when a run
       narrowed, and two cuts of one window when a run split.
     - serious
     - One open record in the left-to-right scan, written once per line
       at its extent's first group; previous-line extents kept as a
       coverage bitmap in flops, so no pointer entries are needed.
     - ``merge_shapes`` (narrowing, splitting, U join, diagonal),
       compared with the reference model
   * - R3
     - With a pixel offset the filter spanned the raw line break and
       flagged a step between the ends of the raw line in every line.
     - serious
     - The filter clamps its taps to the raw line of the centre pixel,
       repeating the edge pixel on both sides of the break. A patch row
       carries the raw pixels unchanged. (The plan also left every pixel
       below the pixel offset unflagged; see P1.)
     - ``raw_break`` at pixel offsets 4 and 1023: no packet
   * - R4
     - After power-up or a previous capture, stale buffer rows and merge
       entries produced phantom records.
     - serious
     - Aligned lines before ``F`` are unflagged, the coverage bitmap is
       cleared at the start, windows start at ``F`` or later.
     - ``restart_stale``, ``offsets_mixed`` (defect in line ``F``);
       four-state simulation after reset
   * - R5
     - A missing first sol on one channel framed that channel one line
       late without an error.
     - serious
     - Capture starts only on a common sol; any later difference counts
       and restarts all four channels.
     - ``framing``
   * - R6
     - An offset write while records waited moved one channel's window
       into rewritten rows; a ring reset alone left the pixel copy
       running on stale values.
     - serious
     - Offsets apply only at a capture start; a stop request is latched;
       after a ring reset the reset values are sent and capture stops at a
       line boundary; the held word of the transfer has no reset.
     - ``config_traffic``, ``resets``
   * - R7
     - ``scan_en`` held constant in capture mode cannot be timed, and the
       switch from shift to capture must reach every group within 10 ns.
     - serious
     - ``scan_en`` is registered once on ``clk_shift4`` with the scan
       ports' 20 ns input delay and distributed from that register; only
       ``test_mode`` is held in capture.
     - capture-mode timing at both corners (sign-off); scan shift
       simulation
   * - R8
     - A two-cycle FIFO read with only two holding registers ran the link
       at half rate (66 cycles a packet).
     - serious
     - Capture register and a four-word prefetch buffer with credits;
       ``patch_ready`` reaches only its enables.
     - ``workload`` (``patch_cycles``, goal 33), ``link_backpressure``
   * - R9
     - The top's cells in the south band are fed east-west on Metal5 over
       millimetres; the band under ``u_chan1`` needs about 330 tracks.
     - serious
     - IR limits split 0.6% (partition) and 1.0% (top) at the workload's
       power; the band grid joins each partition's TopMetal1 straps; band
       about 250 um high.
     - sign-off ``ir`` at both levels; top global route congestion map
   * - R10
     - Counted from the SRAM access, the merge-table write came 11 to 14
       cycles later.
     - minor
     - Per-SRAM priority with the aligned read first keeps every aligned
       read just in time; 10 cycles from the SRAM read to the merge-table
       write.
     - assertion on the partition's flag latency; stage table in the
       specification
   * - R11
     - The unscanned one-hot divider could start with no bit or two bits
       set.
     - minor
     - Self-correcting ring (stage 0 loads the NOR of stages 0 to 3),
       started by ``test_mode`` synchronized into ``clk_test``.
     - scan shift simulation from a random divider state (not yet run)
   * - R12
     - Reset pipeline flops in the chains cleared partitions during
       shift.
     - minor
     - Every reset is held inactive at its point of use in the test modes.
     - scan shift simulation through every chain (not yet run)
   * - R13
     - 6.0 x 1.2 mm was above 53% utilization.
     - minor
     - Plan outline 6.32 x 1.26 mm, utilization measured flat.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At the largest offsets a scratch peaked in one group moved left
       one group per line; in line ``peak_line + 4`` the record was open
       only left of its window and was written back, so the release point
       beyond the window was never reached while it was open, and the
       patch was dropped.
     - serious
     - Release at the write in line ``peak_line + 3`` (the same fix as
       R1); the pending table waits for the window.
     - ``offsets_max`` (scratch moving left)
   * - S2
     - A fixed four-cycle slot wheel suits one value of ``D % 4``; other
       offsets read words early and buffer them, breaking the 10-cycle
       latency.
     - serious
     - Per-SRAM priority each cycle (aligned read, held write, row read),
       so the aligned read is always just in time; a write colliding with
       the aligned read (only when ``D % 4 = 0``) waits one cycle.
     - partition latency assertion; ``offsets_mixed``, ``valid_gaps``
   * - S3
     - A record spanning all 128 groups of line ``L`` is written after
       line ``L + 1`` has read its entry ahead of the flags.
     - serious
     - The open record and writes in flight are forwarded to previous-line
       reads of the same entry, including reads already issued; a read
       and write of one entry are never issued together.
     - ``merge_shapes`` (scratch over all 128 groups, next line without
       a gap)
   * - S4
     - Records pending across a framing restart were cut from rows of
       another wafer position.
     - serious
     - Every restart drops and counts the pending records and the cut in
       progress; the partly written packet is discarded from the FIFO.
     - ``framing``
   * - S5
     - A 2 ns outside delay on ``scan_en`` was below the scan ports' 20 ns
       budget; a tester at 20 ns would switch groups in different shift
       periods.
     - serious
     - ``scan_en`` registered once on ``clk_shift4`` with a 20 ns input
       delay (as R7).
     - capture-mode timing (sign-off)
   * - S6
     - Clearing and setting the enable within one line had no defined
       result and could load offsets in mid-line.
     - serious
     - A cleared enable is latched as a stop request that a later set
       cannot cancel; the stop completes and flushes before the next
       start loads the offsets. The configuration transfer carries every
       low enable written on the ring to the pixel domain for at least one
       transfer round, however soon it is set again.
     - ``config_traffic``, its stop requests with 0 to 4 ring cycles
       between the writes of 0 and 1

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's fix for R3 left every aligned pixel below the pixel offset
       unflagged. At ``pixel_offset`` 1023 a channel then flagged only
       aligned pixel 1023, and defects in the rest of its field were lost,
       although those pixels are captured wafer data that the alignment
       places correctly.
     - serious
     - Pixels below the pixel offset are filtered within their own raw
       line (the previous one) and flagged like any other; only pixels of
       raw lines before the capture start are never flagged.
     - ``offsets_max`` (scratch near pixel 20 at ``pixel_offset`` 1023),
       ``raw_break``
   * - P2
     - The synthesized top had 2,993 flops against the plan's 2,100, so
       shift group 4 clocked 34% of the scan flops on one edge, above the
       25% limit.
     - serious
     - The pending table, patch FIFO and cut sequencer are clocked by the
       group 1, 2 and 3 muxes; in functional mode every group is
       ``clk_pix``. No group holds more than 23%.
     - shift-group share in the floorplan and scan check
   * - P3
     - The partition at 1,200 x 1,000 um did not route: its SRAM strips
       block every layer it routes on, its 115 um logic bands ran out of
       tracks where they turn into the logic column, and the shared write
       data had pins in both bands (global route overflow 2,408).
     - serious
     - Logic bands of about 184 um (partition 1,141.56 um high, the top's
       south band about 120 um) and one write-data register for each pair
       of banks. The thinner south band leaves less Metal5 for the top's
       east-west supply, which the top's IR run must confirm.
     - partition routing stage (no overflow, no router violation); top
       IR not yet run
   * - P4
     - Fed at the chip's single tap per rail, the partition dropped 0.97%
       (VDD) and 1.02% (VSS) against its 0.6% share: its TopMetal1 straps
       over the logic column were joined only by the Metal1 rails.
     - serious
     - Metal5 straps join the TopMetal1 straps outside the SRAMs, each
       midway between two rails, and the taps lie where the long
       centreline crosses each partition's centre strap pair. The drop
       fell to 0.69% and 0.75%; the logic column still hangs on the straps
       of the two logic bands.
     - sign-off IR check of ``pcu_chan`` (open)
   * - P5
     - The patch-FIFO SRAMs stood across the top's south band in the
       centre region, so that every bus between the west and east
       partitions ran under them, and the top's global route overflowed.
     - serious
     - The patch FIFO sits above the south band with its pins down, and
       the south band runs unbroken from edge to edge.
     - top global route (no overflow); floorplan check of the
       orientations

Outline review
--------------

The outline was re-derived for a 5:1 die at 53% starting utilization
(see *Floorplan* in the specification), and the new floorplan was reviewed
against the requirements and the plan before its runs, by working concrete
cases through it. The cases that passed include the die and core
arithmetic (7.652 mm2, 52.9%), the strap alignment of all four partitions
(96 and 24 strap pitches), the mirrored taps, the partition bands (218 long
nets against about 560 tracks, 0.45 pins per um of edge against 2.08
Metal2 tracks), the top's centre bands (about 150 nets against about 570
tracks) and the south band (about 330 nets against about 440 tracks).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A resistor model of the partition's grid (5 um TopMetal1 straps,
       2 um Metal5 joining straps every 30.24 um, one tap) gave 9.2 to
       9.7 mV over the SRAM strips and up to 13 mV in the logic column,
       against 7.2 mV (0.6%). The first grid of the new outline, with the
       Metal5 bridges, read 0.641% (VDD) and 0.699% (VSS) at the
       full-load workload's 43.2 mW.
     - serious
     - The partition's TopMetal1 straps are 15 um wide (the partition
       routes no signal on TopMetal1) with via stacks of three columns to
       the rails, and the SRAM strips' Metal5 straps are carried on into
       the logic column. The release 1.0 to 1.2 builds read 0.516% and
       0.542%.
     - sign-off IR check of ``pcu_chan``
   * - F2
     - The top's grid joins the TopMetal1 drawn over a partition only at
       the partition's south edge and at the tap, so the band under a
       partition could be fed through one strap; the top's power and how
       its run loads the partitions were not stated.
     - serious
     - The top's IR figure is measured by the sign-off command with the
       chip's five taps per rail on the top's TopMetal1 over the
       partitions; the top's band straps are extended into every
       partition strap they meet. The release 1.2 build reads 0.656% and
       0.705% against 1.0% (release 1.1: 0.771% and 0.702%), with the
       partitions' power from their Liberty views. In scan shift the
       release 1.1 build read 1.716% at 1.25 times against 1.25%: the
       centre region's rows were fed from one side for 29.2 um. The top
       now draws a strap near every row end further than 23.2 um from a
       strap of its net, and the release 1.2 build reads 0.232%.
     - sign-off IR check of ``fenugreek_pcu``, own shift IR check
   * - F3
     - A 5 um strap fits two TopVia2 cuts across, so a tap carrying
       34 mA needs the chip's landing to be wider than the strap; both
       rails' taps lie on one line 25.68 um apart; two VDD straps are
       equally near the block's centre.
     - moderate
     - The landing and its cut count are the chip's and are stated in the
       integration notes; the partition straps are now 15 um wide. The
       centre VDD tap is named (x = 3,060.00 um).
     - integration notes
   * - F4
     - The Metal5 bridges of VDD crossed the VSS TopMetal1 strap in the
       logic column, where its via stacks to the rails sit on Metal5 in
       every row: 72 Metal5 shapes of the two nets overlapped in the first
       grid.
     - serious
     - A bridge that would meet the other rail's via stacks jogs just
       beyond the SRAM's edge to the nearest height that clears them by
       0.5 um; the grid script counts the bridges and the overlaps fell
       to 0.
     - grid, LVS and DRC of ``pcu_chan``
   * - F5
     - SRAM strips 1 and 2 of the partition abut on their non-pin edges,
       where the LEF's Metal2 obstructions come within 0.025 um of the
       boundary.
     - moderate
     - Kept: the abutted pair passed the kit's DRC in every routed
       partition so far; the top's SRAM pairs stand 20 um apart.
     - DRC of ``pcu_chan``
   * - F6
     - With the outer channels' pipeline registers halfway to the centre
       region's corner, the second half of channel 3's run to the combine
       register was about 1.66 mm, over the plan's 1.5 mm.
     - minor
     - Regions 300 to 550 um from the centre region were written for the
       outer channels' registers, but the placer held no cell to them
       (none of ``u_pipe0``'s 251 cells lay inside in the release 1.0
       build), and placement without them is identical. With the cells in
       groups, detailed placement could not legalize the band's repeaters
       (DPL-0036). The flow writes no regions: the timing-driven placer
       places the registers, and setup closes with the band junctions and
       repeaters every 500 um.
     - top setup at sign-off
   * - F7
     - The specification did not account for 40 um of the centre
       region's height.
     - minor
     - The SRAM column's halos and spacing are stated.
     - specification
   * - F8
     - The BIST pin count (142, not 143), the partition's load centroid
       (166 um inside the SRAM strips) and the tied bit-mask pins were
       misstated or unstated.
     - minor
     - Corrected in the specification.
     - specification
   * - F9
     - Found by the sign-off of release 1.0, not in the review: with the
       partitions against the core's north edge no top cell could stand
       between a pixel port and its partition pin, so 256 ports had no
       buffer, and the valid and start-of-line nets ran 1.2 to 2.5 mm
       unrepeated.
     - serious
     - The core ends one row above the partitions' keep-out (die
       unchanged); each pixel port has a buffer in that row, and the
       valid and start-of-line branches run along it with repeaters.
     - electrical at sign-off

Release 1.2 review
------------------

The release 1.2 build was read as the chip's integrator would read it
before accepting the hand-off. The findings below were fixed or traced in
release 1.3. The figures of its build (commit 5bf2311) are in the results
document and the release 1.3 run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition's timing views were written on nominal parasitics at
       every corner, and ``write_timing_model`` leaves the 5% derates out
       of a view's checks. On the release 1.2 layout the top read the
       partitions' input setup up to 0.53 ns and output setup 0.12 ns
       better through the views than in flat timing, and the top's own
       sign-off run is timed through those views.
     - serious
     - Each view is written from the partition's extraction with the
       capacitance scaled as sign-off scales it at that corner, and every
       input's setup check is measured again with the derates on. The
       hold checks stay as written (derated, they put 54 delay cells in
       the north row and global routing overflowed).
     - ``make check-views``: every boundary class and the clock insertion,
       view against flat, in every mode at slow and fast, 0.1 ns
   * - R2
     - The cells as placed (96,976 standard cells) were not stated, and
       the plan's 77,000 was not corrected.
     - minor
     - The specification gives the count and its growth from synthesis,
       and the results document breaks it down by class for each build.
     - ``make results``
   * - R3
     - Nine mutants survived the benches, and their causes were not
       traced.
     - moderate
     - Partition mutant 2 and top mutant 108 are caught by new runs, and
       five are proved equivalent at the ports in functional mode. Top
       mutants 10 and 17 stay open (see the bench and mutant record).
     - ``starts`` run of the partition bench, lead-in words of the top
       bench, ``make mutant-proofs``
   * - R4
     - The top met setup by 0.080 ns, and its ECO repaired by sizing
       alone since the buffer move had stopped on RSZ-0074.
     - moderate
     - The worst paths were read: the merge unit's select logic sits in
       the band between the merge tables, and a six-buffer chain carries
       its result 840 um to queue registers in the west logic column. The
       ECO's buffer move runs again (the antenna rounds that left a net
       without a global-route tree now follow it), and the ECO keeps
       0.3 ns of setup.
     - setup at sign-off, ``make flat-timing``
   * - R5
     - The layout pictures showed the TopMetal1 straps over the cells.
     - minor
     - ``make pictures`` draws each level from its final database with
       the straps hidden and the cells by class.
     - pictures under ``runs/``

Release 1.3 power review
------------------------

Release 1.3's power at the full-load workload was measured by group, unit,
clock level, register load and SRAM access before any change (the power
record of release 1.3, lines M1 to M8). The findings below were fixed,
tried or traced in release 1.4, whose figures are in the results document
and the release 1.4 run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Both clock trees were built of ``sg13g2_buf_16`` with dummy loads,
       about three sinks a cell: 10.6 mW of the partition's 43.0 mW and
       28.1 mW of the top's own power (M1, M2).
     - serious
     - ``sg13g2_buf_2`` leaves under a ``sg13g2_buf_4`` trunk without
       dummy loads, tree buffers stepped up where a sink sees over 0.15 ns
       at the slow corner, and partition pins fed early where the tree
       reaches them late. The partitions' leads, which came out 0.65 ns
       routed against 0.3 ns set on placement parasitics, are set again in
       the top's ECO on routed parasitics, with the early port registers
       of the top (port-register skew 0.422 ns in release 1.5).
     - sign-off power and clocks (clock-pin slew), ``make power-record``,
       ``make check-port-skew``, ``make flat-timing``
   * - P2
     - The clock nets had no non-default rule, and its worth was not
       known.
     - minor
     - Measured (M3): 3.8 pF of coupling, about 0.6 mW in the partition.
       A double-spacing rule on every clock net overflowed the partition's
       global route, so the clock nets keep the default rule.
     - the release 1.4 run record (routing trial)
   * - P3
     - No register group was gated, and the top's largest groups load in
       under 2% of cycles (M5).
     - moderate
     - Seven top groups gated on the branch ``clock-gates`` (enable in
       place of the hold multiplexer, test enable from ``test_mode``, the
       flow tracing clocks through the gates). Not released: the top's
       drawn mutants fall to 25 of 30 there. Open.
     - ``make bench`` and ``make mutant-proofs`` on the branch; no layout
       of the gated RTL
   * - P3a
     - A gate's enable must replace its group's hold multiplexer, and only
       where an enable stuck on or off changes a port.
     - moderate
     - On the branch each enable is the group's old load condition. Stuck
       enables were simulated for five groups; four configuration and
       status groups stuck on are not seen by the testbench.
     - bench runs on patched copies (branch record); open
   * - P3b
     - Every gate must be open in shift and capture, so each chain shifts
       on its own group's edge and a gated register loads on every capture
       edge.
     - moderate
     - Test enable from ``test_mode`` on the branch, and the
       specification there says so.
     - ``make scan-sim`` not yet run on gated RTL; open
   * - P3c
     - A gate's enable is checked at the gate's clock pin, earlier than
       its registers by the tree below it.
     - moderate
     - The branch's clock-tree stage reports each gate's enable slack
       beside that insertion and hangs the gate so that its registers meet
       their group's mean.
     - not run on a layout; open
   * - P3d
     - Stitching, its check, the group means, the SRAM and partition leads
       and the port-register rehang follow clocks back from registers.
     - moderate
     - On the branch, stitching traces from GCLK to CLK and the
       clock-tree stage counts gated registers in their group's mean.
     - not run on a layout; open
   * - P3e
     - The ports' behaviour must not change.
     - serious
     - The locked testbenches pass unchanged on the branch.
     - ``make bench`` on the branch (gate-level and equivalence checks not
       run)
   * - P3f
     - New mutants land in the rewritten enables.
     - serious
     - Drawn score 26 to 25 of 30 (bar 26), control 19 of 20: mutant 22,
       an inverted gate clock, is equivalent but unproved.
     - ``make bench`` on the branch; open
   * - P4
     - SRAM selections against the accesses that the function needs were
       not counted, and no bench can see an idle selection.
     - moderate
     - Counted (M6): every selection carries a needed access, so none was
       removed.
     - ``make workload-record``
   * - P5
     - One tie cell per tied pin (M7), and 944 partition repair buffers
       on nets split only for length (M8).
     - minor
     - Ties of one kind within 40 um share a cell, eight pins at most. The
       length limit stays: three repairs at the cause left capacitance
       misses on the read-data registers or did not route.
     - the cell-count table of the results document, sign-off electrical
