Partition closure: grid, clock tree and routing fixes
=====================================================

The recorded sign-off run of the partition (*First whole sign-off run of
the partition*) left five misses: IR drop at the centre tap, antennas,
setup in functional and capture mode, one clock-pin slew and the load on
the SRAM output registers. Each had a cause in the layout, and all fixes
went into one rebuild from the power grid on.

Causes and fixes
----------------

IR drop. The TopMetal1 columns over the logic column were joined east-west
only by the Metal1 rails, so the logic column sat 5 to 6 mV above the SRAM
region. Metal5 straps now join the columns. They run parallel to the rails,
each centred between two rails so that it clears the rails' via stacks, and
stop 2 um short of every macro. pdngen could not build them in the core
grid (with the rails in one grid it stops on channels, PDN-0179, and it
ignores placement obstructions), so ``pdn.tcl`` draws them and lets pdngen
add only their vias to TopMetal1 through an existing-shapes grid. The chip's
tap moved to the point where the block's long centreline crosses the
partition's centre strap pair (y = 510.30 um in the partition).

Routing. Three trials of the new grid overflowed global routing before one
passed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflowed cells
     - Cause
   * - straps at 15.12 um pitch over the whole core, TopMetal1 10 um wide
     - 1,272
     - hold buffers and tree nets spanning the stacked SRAMs of banks 1 and 2
   * - the same, detour buffers also on clock nets and on SRAM pins
     - 30
     - via stacks under 10 um TopMetal1 columns take vertical tracks
   * - TopMetal1 back to 5 um
     - 17
     - Metal5 straps crowd the band's exit into the logic column
   * - straps at 30.24 um pitch
     - 0
     -

Clock tree. The tree builder placed the SRAMs' clock buffers and some
register leaves across a stack of SRAMs from their sinks, which gave the
270 ps clock-pin slew and 0.45 ns slew on the SRAM clock pins. After the
tree, each buffer that drives only SRAM clock pins moves to the middle of
its pins, and a register on a trunk net more than 150 um from its driver
moves to the nearest leaf net with room under the fanout limit.

Scan enable. The flow times functional mode with ``scan_en`` free, and so
left its fanout as a chain of ``buf_1`` cells (4.5 ns). The flow now gives
``scan_en`` its capture window of 5 ns as an input delay against
``clk_pix``, and repair builds a faster tree.

SRAM output registers. Their nets run round the SRAM stacks to the stream
mux and row port, and came out at up to twice the global router's estimate.
Repair after global routing now splits wires longer than 400 um and keeps
a 30% margin on slew and capacitance.

Antennas. After detailed routing, ``check_antennas`` and ``repair_antennas``
run in rounds with a detailed route each, in the same session. A separate
stage on the routed database was tried first: read back into a new session,
the database gave the detailed router over 170,000 shorts and min-area
faults on its kept wires, and repair on extracted parasitics after detailed
routing stopped on the estimator's state (EST-0104). That stage was
dropped.

Intermediate result
-------------------

``signoff run signoff/pcu_chan.toml -j 7`` on the rebuild with all of the
above (before the SRAM clock change below)::

    SIGNOFF FAIL pcu_chan (not signed off): 23 passed; failed: antenna, clocks, record; open: ir, slack, electrical

antenna and clocks failed only because their pending rows had nothing left
under them. The remaining misses::

    fail drop/VDD: 0.69217 % (at most 0.6), 8.31 mV at clkbuf_6_46_0_clk_regs (1130.16, 310.467)
    fail drop/VSS: 0.755 % (at most 0.6), 9.06 mV at clkload135 (1192.08, 275.55)
    fail hold/func/slow_1p08V_125C: -0.22719 ns, u_linebuf.write_data_high[0]$_DFFE_PP_/Q to u_linebuf.banks[2].u_sram.u_macro/A_DIN[0]
    fail setup/capture/slow_1p08V_125C: -0.25621 ns, scan_en to u_linebuf.write_data_low[26]$_DFFE_PP_/SCE
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _14057_/A0 2.644 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - Check
     - Recorded run
     - Intermediate rebuild
   * - setup, func, slow
     - -0.595 ns
     - met
   * - setup, capture, slow
     - -0.390 ns
     - -0.256 ns
   * - hold, worst corner
     - +0.025 ns
     - -0.227 ns (slow, SRAM write data)
   * - antenna nets
     - 49
     - 0
   * - clock-pin slew at typical
     - 270 ps
     - within 150 ps
   * - pins over capacitance / slew
     - 23 / 11
     - 0 / 4
   * - IR drop VDD / VSS at the chip's tap
     - 0.97% / 1.02%
     - 0.69% / 0.76%
   * - standard-cell area
     - 242,781 um2
     - 257,710 um2

The new hold miss is at the SRAMs' write pins at the slow corner, where
the SRAM's hold time is up to 0.87 ns and the tree clocked the SRAMs 0.42 ns
after their write registers. The clock tree stage now hangs each SRAM clock
buffer on an earlier buffer of its tree, aiming 0.7 ns before the mean
register arrival.

IR drop. The drop map shows the logic column flat within 1 mV and about
3 mV above the SRAM region, which is fed by the macro grids: the column is
joined to the rest only by the straps in the two logic bands. Moving the
tap to the strap pair at the SRAMs' east edge (x = 780.00 and 805.68 um,
trial configuration outside the repository) made it worse (0.72% VDD,
1.16% VSS). Denser straps in the bands overflowed the global route in the
third trial above. The drop stays a miss of the partition.

Recorded run
------------

The SRAM clock buffers first kept their late arrival: the tree builder
reaches the SRAMs through a chain of nine delay buffers, and the search for
an earlier buffer stopped at the first of them. With delay buffers allowed,
the SRAMs are clocked about 0.3 ns before the registers that write them
(the aim was 0.7 ns on placement parasitics). The scan enable's window in
the flow was cut to 4.5 ns at the same time. A run with these changes
(SIGNOFF FAIL, only on pending rows with nothing left under them) had
setup -0.025 ns and hold -0.024 ns at the slow corner. The port skew check
then found the buffers that had fed the SRAM clock buffers left without
loads; the clock tree stage now removes them. That rebuild (``make
chan-final chan-abstract THREADS=8``, 23 min) and ``signoff run
signoff/pcu_chan.toml -j 12 --record`` gave::

    SIGNOFF OPEN pcu_chan (not signed off): 26 passed; open: ir, slack

DRC, LVS, antennas, equivalence, the comparison with the RTL, gate-level
simulation (24 of 24), the bench, coverage (99.1% lines, 99.0% branches),
mutants, clocks and electrical limits pass. The open items::

    fail setup/func/slow_1p08V_125C: -0.038666 ns, cfg_enable to u_linebuf.write_data_low[60]$_DFFE_PP_/D; 10 of 3066 endpoints miss
    fail drop/VDD: 0.69025 % (at most 0.6), 8.28 mV at clkbuf_6_46_0_clk_regs (1130.16, 310.467)
    fail drop/VSS: 0.74933 % (at most 0.6), 8.99 mV at clkload135 (1192.08, 275.55)

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded run before
     - Recorded run after
   * - setup slack, slow (func / capture)
     - -0.595 / -0.390 ns
     - -0.039 ns / met
   * - hold slack, worst corner
     - +0.025 ns
     - +0.017 ns (fast)
   * - power on the workload
     - 36.3 mW
     - 37.0 mW
   * - standard-cell area
     - 242,781 um2
     - 256,905 um2
   * - hold buffers
     - 4.47% of cell area
     - 2.06% of cell area
   * - wire length
     - 1.12 m
     - 1.21 m
   * - clock-pin slew at typical, worst
     - 270 ps
     - 50 ps

The setup miss is on paths from the ``cfg_enable`` port, whose input budget
is 2.0 ns, into the line buffer's write data registers; the flow's own
report on the final database (nominal RC) gave +0.257 ns. Its repair needs
either more margin in the routing stage's repair or an ECO on the routed
database, which this flow cannot yet run.

Own checks on this build: ``check-tm2`` passes (no TopMetal2 shape),
``check-hold-buffers`` passes (2.06%), and the scan shift IR passes at
0.27% (VDD) and 0.35% (VSS) at 1.25 times the shift power of 7.42 mW,
against the partition's share of 0.75%.

Margins in the routing stage
----------------------------

Two rebuilds from the scan stage followed, each with ``make chan-abstract
THREADS=8`` (about 10 min) and ``signoff run signoff/pcu_chan.toml -j 6
--record``.

Setup. The ``cfg_enable`` paths lost 0.30 ns between the flow's own figure
and sign-off's slow corner, along ``buf_1`` fanout trees and the detours
round the SRAM stacks. Repair after global routing now keeps 0.3 ns of
setup margin. Sign-off then gave +0.427 ns, and hold at the SRAM data
inputs of bank 3 missed by 0.21 ns: the detour buffer that the routing
stage puts on clock nets round the SRAM stacks left that bank's clock only
0.13 ns ahead of its write registers.

Hold. The SRAM clock buffers now aim 1.0 ns ahead of their tree's register
mean, which left 33 inputs missing by up to 0.048 ns, where the flow's own
figure was +0.051 ns. Hold is now repaired with a 0.15 ns margin::

    fail hold/func/slow_1p08V_125C: -0.004129 ns (at least 0), u_linebuf.write_data_high[2]$_DFFE_PP_/Q to u_linebuf.banks[3].u_sram.u_macro/A_DIN[2]; 1 of 3066 endpoints miss
    SIGNOFF OPEN pcu_chan (not signed off): 26 passed; open: ir, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Setup margin 0.3 ns
     - SRAM lead 1.0 ns, hold margin 0.15 ns
   * - setup slack, slow
     - -0.039 ns
     - +0.427 ns
     - +0.319 ns
   * - hold slack, worst corner
     - +0.017 ns
     - -0.210 ns (slow)
     - -0.004 ns (slow)
   * - standard-cell area
     - 256,905 um2
     - 248,841 um2
     - 250,648 um2
   * - wire length
     - 1.21 m
     - 1.10 m
     - 1.09 m
   * - IR drop VDD / VSS
     - 0.69% / 0.75%
     - 0.69% / 0.75%
     - 0.735% / 0.752%

The last run is the recorded one (runs/signoff.csv). The one SRAM input
that misses by 0.004 ns stays open with the IR drop.

.. figure:: pcu_chan_routed.png

   ``pcu_chan`` after the closure rebuild.
