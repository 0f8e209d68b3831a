Fenugreek-PCU integration
=========================

Fenugreek-PCU is a hard block for the chip top, built in IHP SG13G2 for
115 MHz. The top level, ``fenugreek_pcu``, places the hardened channel
partition ``pcu_chan`` four times and holds 20 SRAMs, sixteen 512 x 64
single-port SRAMs in the partitions and two 512 x 32 and two 256 x 32
two-port SRAMs in its centre region. This manual gives what the chip top
must provide and what the block hands over. The ports and the registers
are described in `Fenugreek-PCU interface`, the function in
`Fenugreek-PCU specification`. Figures that come from a run are given in
`Fenugreek-PCU results`.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 6,171.36 x 1,239.84 um
   * - core
     - 20.16 um inside the die on the west and east edges, 18.90 um on the
       south and north edges
   * - partition ``pcu_chan``
     - 1,200.48 x 1,081.08 um, placed at y = 139.86 um
   * - long centreline
     - y = 619.92 um

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - Orientation
   * - ``u_chan0``
     - 20.16
     - R0
   * - ``u_chan1``
     - 1,252.80
     - R0
   * - ``u_chan2``
     - 3,718.08
     - MY
   * - ``u_chan3``
     - 4,950.72
     - MY

The partitions are mirrored so that each one's interface side faces the
centre region. The south band under the partitions runs from the west edge
to the east edge.

Pins
----

Every pin is 0.22 um wide and 2 um deep. Pins on the north and south edges
are on Metal4, pins on the west and east edges on Metal3. Exact positions
are in the LEF abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - north
     - ``pix<c>_valid``, ``pix<c>_sol`` and ``pix<c>_data[63:0]`` of each
       channel straight above the pixel pins of partition ``u_chan<c>``,
       so channels 0 to 3 run from west to east; ``clk_pix`` and then
       ``rst_pix_n`` from west to east at the block's centre
   * - south
     - from west to east around the block's centre: ``patch_data[0]`` to
       ``patch_data[63]``, ``patch_last``, ``patch_ready``, ``patch_valid``
   * - west
     - from south to north: ``clk_ring``, ``rst_ring_n``, ``clk_test``,
       ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``,
       ``scan_out[0]`` to ``scan_out[9]``, ``ring_in_data[0]`` to
       ``ring_in_data[31]``, ``ring_in_valid``
   * - east
     - from south to north: ``ring_out_data[0]`` to ``ring_out_data[31]``,
       ``ring_out_valid``

The LEF abstract gives each input pin its ANTENNAGATEAREA and each output
pin its ANTENNADIFFAREA, summed over the cells on the pin's net inside the
block (inside the partition for a pin that reaches a partition directly).

Layers and keep-outs
--------------------

The partitions route signals on Metal1 to Metal5 and build their grid on
Metal5 and TopMetal1. The top routes up to TopMetal1. The block draws no
TopMetal2, which is left wholly to the chip.

The chip must not route on Metal1 to TopMetal1 inside the block's outline.
Over the block the chip can use TopMetal2, subject to the chip's own rule
for it: lines wider than 5 um that run side by side for over 50 um must be
5 um apart. The block's TopMetal1 straps (one pair every 51.36 um, 15 um
wide over the partitions and 5 um elsewhere) run the full height of each
partition and are its supply pins.

Supply
------

The chip feeds each rail from its TopMetal2 at exactly five taps on the
block's TopMetal1 straps, all on the long centreline at y = 619.92 um. One
tap of each rail lies on the centre strap pair of each partition and one
on the pair nearest the block's centre. The block's IR figures hold only
for these feed points.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD x (um)
     - VSS x (um)
     - VDD current
     - VSS current
   * - ``u_chan0``
     - 646.08
     - 620.40
     - see Results
     - see Results
   * - ``u_chan1``
     - 1,878.72
     - 1,853.04
     - see Results
     - see Results
   * - centre region
     - 3,060.00
     - 3,085.68
     - see Results
     - see Results
   * - ``u_chan2``
     - 4,292.64
     - 4,318.32
     - see Results
     - see Results
   * - ``u_chan3``
     - 5,525.28
     - 5,550.96
     - see Results
     - see Results

The requirement is 2% static drop per rail at 1.25 times the workload's
power. Because the drops of the two levels add, it is shared between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the workload's power
     - Share at 1.25 times
   * - ``pcu_chan``
     - 0.6%
     - 0.75%
   * - ``fenugreek_pcu``
     - 1.0%
     - 1.25%
   * - both
     -
     - 2%

The top gets the larger share because the south band is fed over
millimetres of Metal5 from the centre tap.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
     - Relation
   * - ``clk_pix``
     - port
     - 8.695 ns (115 MHz)
     - func
     - asynchronous to ``clk_ring``
   * - ``clk_ring``
     - port
     - 40 ns
     - func
     - asynchronous to ``clk_pix``
   * - ``clk_test``
     - port
     - 10 ns
     - shift, capture
     - drives the shift clock divider only
   * - ``clk_shift0`` to ``clk_shift4``
     - generated from ``clk_test`` inside the block
     - 50 ns, high for 10 ns
     - shift, capture
     - ``clk_shift<g>`` rises at 10 g ns (0, 10, 20, 30 and 40 ns)

Every crossing between ``clk_pix`` and ``clk_ring`` passes a synchronizer
and is bounded to 8 ns with no hold check. The ring domain's shift clock
(``clk_shift_ring`` in the constraints) has the edges of ``clk_shift4``.
Each group's flops are clocked through a clock mux that selects ``clk_pix``
(``clk_ring`` for the ring domain) when ``test_mode`` is 0 and the group's
shift clock when it is 1. The constraints of every mode use 0.25 ns setup
and 0.05 ns hold uncertainty and 5% early and late derates on cells and
nets.

Resets
------

Both resets are active low, asserted asynchronously and released inside
the block through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_pix_n``
     - 4 ``clk_pix`` cycles, with ``clk_ring`` running
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles, with ``clk_pix`` running

The ring node serves a word first at the third ``clk_ring`` rising edge
after ``rst_ring_n`` rises. Each reset input is bounded to 8 ns to every
flop it clears, with no removal check.

Port budgets
------------

A budget is the external delay that the chip may use on a port. It counts
from the mean clock arrival at the block's registers, not from the clock
pin, so the chip must take the block's clock insertion into account. The
functional views are written against the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Budget (max), min
   * - ``pix<c>_valid``, ``pix<c>_sol``, ``pix<c>_data``
     - ``clk_pix``, ``clk_shift<c>`` in test
     - all
     - 3.5 ns input, 0
   * - ``patch_ready``
     - ``clk_pix``, ``clk_shift4`` in test
     - all
     - 4.3 ns input, 0
   * - ``patch_valid``, ``patch_last``, ``patch_data``
     - ``clk_pix``, ``clk_shift4`` in test
     - all
     - 3.9 ns output, 0
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``, ring shift clock in test
     - all
     - 22 ns input, 0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``, ring shift clock in test
     - all
     - 22 ns output, 0
   * - ``scan_in[2g]``, ``scan_in[2g+1]``
     - ``clk_shift<g>``
     - shift, capture
     - 20 ns input, 0
   * - ``scan_out[2g]``, ``scan_out[2g+1]``
     - ``clk_shift<g>``
     - shift, capture
     - 20 ns output, 0
   * - ``scan_en``
     - ``clk_shift4``
     - capture
     - 20 ns input, 0
   * - ``rst_pix_n``, ``rst_ring_n``
     - none
     - all
     - 8 ns to every flop cleared

The block is timed with a ``sg13g2_buf_4`` driving every input and 15 fF on
every output.

Test
----

Normal operation has ``test_mode`` at 0 and ``scan_en`` at 0. The tester or
the chip then holds ``clk_test`` and every ``scan_in`` low, so that the
divider stays cleared and the chains idle.

The block has two test modes, scan shift and scan capture, both with
``test_mode`` at 1. ``test_mode`` is static within a mode. In both, the
tester holds ``rst_pix_n`` and ``rst_ring_n`` inactive, and every reset is
held inactive at its point of use, so that flops that carry chain data
never clear anything.

Shift clocks
~~~~~~~~~~~~

The divider is five flops on ``clk_test``, not scanned. While
``test_mode``, synchronized into ``clk_test`` by two flops, is low, they are
cleared. Once it is high, any start state becomes a single one circulating
with period 5 within five ``clk_test`` cycles. Stage ``g`` is
``clk_shift<g>``, so the five shift clocks rise 10 ns apart and no edge
clocks more than one group. After raising ``test_mode`` the tester must run
``clk_test`` for at least 10 cycles and then apply shift data on the first
``clk_shift0`` rising edge.

Chains
~~~~~~

There are ten chains, two per shift group, each within one group.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Shift clock
     - Rising edge
     - Contents
   * - 0
     - 0, 1
     - ``clk_shift0``
     - 0 ns
     - ``u_chan0`` and its bus pipeline
   * - 1
     - 2, 3
     - ``clk_shift1``
     - 10 ns
     - ``u_chan1``, its bus pipeline and the pending table
   * - 2
     - 4, 5
     - ``clk_shift2``
     - 20 ns
     - ``u_chan2``, its bus pipeline and the patch FIFO
   * - 3
     - 6, 7
     - ``clk_shift3``
     - 30 ns
     - ``u_chan3``, its bus pipeline and the cut sequencer
   * - 4
     - 8, 9
     - ``clk_shift4``
     - 40 ns
     - the rest of the top, chain 9 holding the ring domain

The scan definitions file gives each chain's length, first and last flop
and each group's share of the scan flops for the delivered netlist.

Scan enable
~~~~~~~~~~~

``scan_en`` is registered once inside the block, in an unscanned flop on
group 4's clock, which drives every scan enable. In capture the tester
changes ``scan_en`` within 20 ns after a ``clk_shift4`` rising edge. The
register takes it at the next ``clk_shift4`` edge, so group 4's last shift
edge still shifts, and the new value reaches every group before
``clk_shift0`` rises 10 ns later.

Hand-off views
--------------

``make handoff`` builds every view from the final databases of both levels
into ``build/handoff``. Each view is rebuilt only when its inputs change.
``make results`` writes `Fenugreek-PCU results` from the last sign-off runs
and checks.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corner or mode
     - File
   * - GDS, partitions and SRAMs merged
     - top
     - layout
     - ``fenugreek_pcu.gds``
   * - GDS
     - partition
     - layout
     - ``pcu_chan.gds``
   * - LEF abstract with pin antenna areas
     - top
     - layout
     - ``fenugreek_pcu.lef``
   * - LEF abstract
     - partition
     - layout
     - ``pcu_chan.lef``
   * - Liberty
     - top
     - func at slow, typical, fast
     - ``fenugreek_pcu_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Liberty, scan ports
     - top
     - shift at slow, fast
     - ``fenugreek_pcu_shift_slow.lib``, ``_shift_fast.lib``
   * - Liberty
     - partition
     - slow, typical, fast
     - ``pcu_chan_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - scan-inserted netlist
     - both
     - final
     - ``fenugreek_pcu.v``, ``pcu_chan.v``
   * - SPEF
     - both
     - slow, typical, fast extraction
     - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - SDC
     - both
     - func, shift, capture
     - ``<level>.<mode>.sdc``
   * - scan definitions
     - top
     - shift
     - ``scan_definitions.txt``

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The SPEF files are the parasitics that the sign-off runs extracted and
timed at each corner, so they come from ``make signoff`` and are copied,
not extracted again. Each Liberty view is written in a session with only
its own corner loaded, from those parasitics, and without the
constraints' driving cell, which would otherwise be folded into every arc.

The partition's Liberty views are written by the flow's abstract stage,
which the top's own flow and sign-off read too. Each comes from the
partition's own extraction with the capacitance scaled as sign-off scales
it at that corner (1.12 times at slow, 0.88 times at fast). Because
``write_timing_model`` leaves the 5% derates out of a view's checks, every
input's setup check is measured again with the derates on. The hold checks
are those that ``write_timing_model`` gives, and the output arcs are
underated, since a session that reads the view derates them as any cell's.
``make check-views`` compares view-based and flat timing of the top on
every boundary class in every mode at slow and fast, and holds the views
to within 0.1 ns of flat timing on paths between the top's registers and
the partition. Paths from the top's ports are left out of that comparison,
because the port budgets count from the register at the mean clock
arrival, which is not the same register in the two sessions. The own flat
timing check covers them.

The functional views hold ``test_mode``, ``scan_en``, ``clk_test`` and the
``scan_in`` ports at 0 and give no scan arcs. The shift views give only the
scan ports' arcs. Their ports are timed against the shift clocks, which
are generated inside the block and which a Liberty view cannot carry, so
their setup, hold and clock-to-output values count from the ``clk_test``
rising edge that makes the chain's shift clock edge. The chip must time
``scan_in[2g]``, ``scan_in[2g+1]``, ``scan_out[2g]`` and ``scan_out[2g+1]``
against that edge, at 10 g ns in the 50 ns shift period, and once per
period. These arcs leave out the constraints' uncertainty.

The SDC files are the ones that sign-off reads. They count the port
budgets from the registers' mean clock arrival through the sign-off
command's clock-arrival procedures, which a session of the chip must
provide to read them.

Known open items
----------------

The weaknesses that remain in the signed-off release, and their figures,
are listed in the README.
