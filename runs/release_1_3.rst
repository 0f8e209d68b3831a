Release 1.3
===========

Release 1.3 changes no RTL. It writes the partition's timing views at each
corner's own parasitics with the derates in their setup checks, adds a
check of those views against flat timing, reopens the top ECO's buffer
move, traces every mutant survivor, counts the cells as placed and draws
the layout pictures without the supply straps.

Partition views
---------------

The abstract stage extracted the routed partition with the kit's nominal
rules and wrote all three views from that one SPEF. Sign-off times the
slow corner with 1.12 times that capacitance and the fast corner with 0.88
times. The stage now scales the capacitance in the same way, and its slow
SPEF is byte for byte the one that the partition's sign-off run extracts.

That alone left the slow view 0.36 ns optimistic on input setup. A view
written with and without the constraints' 5% derates came out identical,
so ``write_timing_model`` leaves them out of the checks. The stage now
measures every input's setup check again with the derates on, from an
input delay of 0 and without the partition's uncertainty, and replaces
the written values (219 checks at each corner). Derating the hold checks
as well raised channel 3's pixel hold requirement: the top's hold repair
put 54 delay cells in the north row before those ports, and global
routing stopped in a development run::

    Error: route.tcl, 165 global routing left 16 cells over capacity

The hold checks therefore stay as ``write_timing_model`` writes them.

``make check-views`` times the top through the views and flat, with both
levels' netlists and the parasitics of the sign-off runs, in every mode at
slow and fast. It compares the worst slack of each boundary class, and of
every pin within 1.0 ns of failing, and allows the view 0.1 ns of
optimism. It compares the partitions' mean register clock arrival from
their clock pins with the view's insertion, to 0.05 ns. Paths from and to
the top's ports are false in both sessions, because the port budgets count
from the register at the mean clock arrival, which is not the same
register when the partitions' registers are hidden. On release 1.2's
layout (view optimism, worst over the modes):

.. list-table::
   :header-rows: 1

   * - Class
     - Nominal views, slow
     - New views, slow
     - Nominal views, fast
     - New views, fast
   * - input setup
     - +0.533 ns, fails
     - +0.075 ns
     - +0.072 ns
     - +0.026 ns
   * - input hold
     - +0.072 ns
     - +0.065 ns
     - +0.065 ns
     - +0.048 ns
   * - output setup
     - +0.123 ns, fails
     - +0.004 ns
     - -0.055 ns
     - +0.002 ns
   * - output hold
     - +0.046 ns
     - +0.092 ns
     - +0.061 ns
     - +0.036 ns
   * - insertion, view less flat
     - -0.062 ns, fails
     - -0.029 ns
     - +0.010 ns
     - -0.011 ns

The output hold optimism grows with the scaled parasitics because a view
has one clock-to-output arc, which the top derates by 0.95 for hold, while
the partition's shortest output path is shorter than its longest. A trial
that wrote min arcs of the outputs (``min_delay_arc``) read the outputs'
setup 0.10 ns better than flat, so it was dropped.

On the release 1.3 build the check fails on one pin, and the failure is
kept as a listed miss::

    class output_hold func slow worst view 0.409 flat 0.373 (+0.036) pins 156 below 1.0 ns, most optimistic u_chan0/row_data[44] +0.101 FAIL

Every other class, mode and corner passes: input setup within +0.051 ns,
input hold within +0.050 ns, output setup within +0.004 ns, output hold at
fast within +0.036 ns, and the insertion within 0.027 ns.

Top setup
---------

``flow/path_anatomy.tcl`` lists the worst paths of a routed database with
their cell and wire delay, the spread of their cells and whether they
cross the SRAM column. In release 1.2 the 20 worst functional paths at the
slow corner were 16 from ``u_merge.record_peak[14]`` to the merge queue
and four from ``u_merge.position[0]`` to the cut unit's header. The worst::

    rank slack_ns end                              stages cell_ns wire_ns span_x_um manhattan_um crosses_column
    1    0.080    u_merge.queue_entry[1][47]/D     30     7.259   0.109   861.7     2669.7       yes

Its first 18 stages stand in the band between the two merge tables (x
2,990 to 3,290 um). The select that they make is driven from x 3,448 um,
just east of the SRAM column, and a chain of six buffers carries it 840 um
west to the queue registers in the west logic column (1.13 ns). Eleven of
the 20 paths cross the column. Wire delay as such is small; the long
wires show up in the drivers' delays.

The ECO had repaired the top by sizing and pin swaps alone since its
buffer move stopped on RSZ-0074 (a three-pin net with no global-route
tree). The antenna rounds that put diodes on nets ahead of the ECO now
follow it, and with the buffer move back on a trial on the release 1.2
route ran without RSZ-0074. The move then found no buffer to insert::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _27890_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_clock_ctrl.scan_enable$_DFF_P_/Q

In release 1.2 the ECO's own timing read +0.185 ns and sign-off +0.080 ns,
because the reroute and antenna rounds after the repair lengthen the merge
nets, so the top's ECO now keeps 0.3 ns of setup in place of 0.15 ns.
Moving the queue registers to one side of the column, or cloning the
select's driver for each logic column, was not tried.

Pixel inputs and the north row
------------------------------

With the new views the first development run of the top stopped after
global route::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire14264

Its hold repair at the clock tree stage had put 21 delay cells before
channel 3's pixel ports (8 in release 1.2), where the north row has no
room, and at global route channel 3's pixel inputs read -2.585 ns of setup
with those cells in place. Channel 3's registers ended 0.258 ns ahead of
the top's mean at the slow corner, against 0.318 ns in release 1.2, since
its clock pin took two delay stages. After repair its pixel hold read
+0.054 ns at the fast corner, the same in a session with one corner and in
the flow's session with two.

The pixel inputs are meant to meet hold by the partitions' clock lead.
The port nets and the nets into the partitions' pixel pins (528 nets) are
now kept out of hold repair at the clock tree stage, at global route and in
the ECO, and sign-off and flat timing judge their hold. A second run kept
the valid and start-of-line branches out as well, and the capture
control's ``valid_port`` registers, which those branches feed, then missed
hold by 0.198 ns at global route, so the branches stay open to repair.

Top setup after the changes
---------------------------

In the release 1.3 build the ECO read -0.152 ns before repair and +0.282 ns
after it (five cells resized, one pin swap, no buffer inserted, 22 hold
buffers), and sign-off reads +0.179 ns (release 1.2: +0.185 ns and
+0.080 ns). The worst path now ends at ``u_merge.queue_entry[1][18]``
(28 stages, 497 um across, not across the column), and the 20th worst
reads +0.508 ns (release 1.2: +0.244 ns). Seven of the 20 worst cross the
SRAM column (eleven in release 1.2). ``runs/top_paths.txt`` lists both
builds' 20 worst paths.

.. list-table::
   :header-rows: 1

   * - Figure, func, slow
     - Release 1.2
     - Release 1.3
   * - worst setup slack
     - +0.080 ns
     - +0.179 ns
   * - 20th worst setup slack
     - +0.244 ns
     - +0.508 ns
   * - ECO's own setup after repair
     - +0.185 ns
     - +0.282 ns
   * - worst paths across the SRAM column
     - 11 of 20
     - 7 of 20
   * - hold, fast, every mode
     - +0.055 ns
     - +0.074 ns

Which change gained what cannot be told apart from this one build: the
views changed the top's placement and tree, and the ECO's margin changed
its repair.

Release build
-------------

A clean checkout of commit 5bf2311, ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, 169 minutes beside a development run of the top
for its first 40 minutes, exit status 2::

    SIGNOFF PASS pcu_chan: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fenugreek_pcu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    mutant proofs: 10 of 10 as required
    make: *** [Makefile:106: signoff] Error 1

The one own check that failed is ``check-views`` (above). The release runs
after the build::

    SIGNOFF PASS pcu_chan: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fenugreek_pcu: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's final database is byte for byte that of release 1.2, and
the top's is byte for byte that of the last development run. Every other
own check passed: scan shift (88,354 bits), the divider from every state,
four-state, flat timing (setup +0.179 ns, hold +0.074 ns), TopMetal2, taps,
hold buffers (1.06% and 3.03%), shift IR (0.181%/0.199% and
0.246%/0.284% at 1.25 times) and port skew (worst 0.483 ns, func, slow).
``make handoff`` then built every view from the build in one minute.
