Fenugreek-PCU specification
===========================

Fenugreek-PCU is the four-channel defect patch capture block of a wafer
inspector, built in IHP SG13G2 for 115 MHz. The top level,
``fenugreek_pcu``, places one hardened channel partition, ``pcu_chan``,
four times (``u_chan0`` to ``u_chan3``). Each partition buffers its
channel's pixel stream, reads it back at a programmed offset so that all
channels see the same wafer point, and flags pixels whose horizontal
high-pass magnitude exceeds a threshold. The top merges the flags of the
four channels into one record per defect event, waits until the event's
8 x 8 window has arrived, cuts the window from all four line buffers and
sends it as a 33-word packet. Ports, registers and the packet format are in
`Fenugreek-PCU interface`.

Alignment
---------

Capture numbers the words of each channel from raw word 0 at the capture
start, so raw pixel ``m = 8n + i`` is pixel ``i`` of raw word ``n``, in raw
line ``m / 1024`` at raw position ``m % 1024``. Channel ``c`` has a line
offset ``lo_c`` (0 to 7) and a pixel offset ``po_c`` (0 to 1023), and
``P_c = 1024 * lo_c + po_c``. Raw pixel ``m`` of channel ``c`` stands at
aligned pixel ``a = m + P_c``, which is pixel ``x = a % 1024`` of aligned
line ``L = a / 1024``. Aligned coordinates are the same wafer point in all
four channels.

Aligned pixels ``x < po_c`` of line ``L`` come from raw line ``L - lo_c - 1``
and the others from raw line ``L - lo_c``. Aligned line ``L`` of channel
``c`` holds only captured pixels when ``L >= F_c``, with
``F_c = lo_c + 1`` if ``po_c > 0`` and ``F_c = lo_c`` otherwise. The first
merged line is ``F = max(F_0, F_1, F_2, F_3)``; the merge treats every
earlier line as unflagged, and every window starts at ``F`` or later.

The read delay of channel ``c`` is ``D_c = 16 + 128 * lo_c + po_c / 8``
words (integer division). The fixed 16 words let a word be written well
before it is read back. ``D_max`` is the largest of the four.

High-pass filter
----------------

Pixel ``x`` of aligned line ``L`` in channel ``c`` comes from raw line
``r = L - lo_c`` at raw position ``q = x - po_c`` if ``x >= po_c``, and
from raw line ``r = L - lo_c - 1`` at raw position ``q = x - po_c + 1024``
otherwise. It can be flagged only if ``r >= 0``. With ``v(k)`` the pixel of
raw line ``r`` at position ``clamp(k, 0, 1023)``, the filter is::

    h = 6 v(q) - 2 v(q-1) - 2 v(q+1) - v(q-2) - v(q+2)

and its magnitude ``|h|`` (0 to 1530, 11 bits). The clamp repeats the edge
pixel of the raw line on both sides of the raw line break (at aligned pixel
``po_c``), so the filter never mixes two raw lines. The pixel is flagged
when ``|h| > T``, where ``T`` is the channel's active threshold.

Each channel's active threshold is loaded from its ``THRESHOLD<c>``
register at every aligned line boundary, at the same line in all channels.

Flags per word
~~~~~~~~~~~~~~

For aligned word ``k`` (line ``L = k / 128``, group ``g = k % 128``,
pixels ``8g`` to ``8g + 7``) a partition gives:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``flag_sol``
     - 1 when ``g = 0``
   * - ``flag_mask[i]``
     - pixel ``8g + i`` is flagged
   * - ``flag_amp``
     - largest ``|h|`` among the flagged pixels, 0 if none
   * - ``flag_index``
     - ``i`` of that pixel, the lowest on a tie, 0 if none

Record merge
------------

The top works on column groups. In aligned line ``L >= F``, group ``g`` is
flagged when any channel flags any of its pixels. Its candidate peak is the
best, by the order below, of ``(flag_amp, L, 8g + flag_index)`` over the
channels whose mask is not 0.

A record holds a peak ``(amplitude, peak_line, peak_x)`` and, while it is
open, its extent ``[s, e]`` in the line last merged: the first group of
its first run in that line to the last group of its last run. Of two peaks
the better one has the larger amplitude; on equal amplitude the smaller
``peak_line``, then the smaller ``peak_x``. Line numbers are compared as
16-bit values. A record's window line is ``peak_line - 3``, but not less
than ``F``, fixed when the peak is set; its window pixel is
``clamp(peak_x - 3, 0, 1016)``.

A run is a maximal sequence of flagged groups in one line. The records
written in line ``L - 1`` cover disjoint extents ``[a, b]``, separated by
at least one group. A run ``[s, e]`` of line ``L`` touches such a record
when ``a <= e + 1`` and ``b >= s - 1``.

The runs of line ``L`` are taken from left to right, with at most one
record open at a time:

1. If a record is open and the run touches the rightmost previous-line
   record that the open record has absorbed, the run joins the open
   record. Every other previous-line record that the run touches is
   absorbed too.
2. Otherwise the open record, if any, is closed for the line, and a new
   record is opened from the run. It absorbs every previous-line record
   that the run touches.

Joining or absorbing keeps the better peak. A record opened from a run
that touches nothing starts with the run's best candidate.

A record closed for line ``L`` is released to the pending table if
``L - peak_line >= 3``. Otherwise it is written with its extent in line
``L`` and is seen by line ``L + 1``. A previous-line record that no run of
line ``L`` touches is released. Releases are made in scan order.

A record therefore leaves the merge no later than when it is written in
line ``peak_line + 3``, before its window's last line arrives. Flags of the
same event in later lines open a new record, which gives its own packet.

Pending table and deadline
--------------------------

The pending table holds up to ``PENDING_ENTRIES`` released records (8 to
24 allowed). The first synthesis set it to 8: at 16 entries the table
alone mapped to about 8,000 cells and the top to about 24,000 against a
planned 13,000, and 8 entries bring the top nearest that figure. A record released while the table is full is
dropped and counted. ``K`` is the number of aligned words that the merge
has taken since the capture start. A record with window ``(WL, WX)`` is
complete when ``K > 128 * (WL + 7) + (WX + 7) / 8``, and its deadline is::

    K_dead = 128 * WL + WX / 8 + 2048 - D_max - 48

The cut engine starts the complete record that was released first, if the
patch FIFO has room for a whole packet and ``K <= K_dead``. A record with
``K > K_dead`` that has not started is dropped and counted in that cycle.
All comparisons are modulo 2^23, with ``K`` and the bounds less than 2^22
apart.

The 48-word margin covers the latency from a partition's write pointer to
``K`` (at most 24 words) and from the cut request to the last read of the
window's first line (at most 16 cycles); the derivation is in the line
buffer budget below. At the largest offsets (``D_max = 1039``) a record has
64 words from completion to its deadline, which covers the cut in progress
and one more.

Cut and packet
--------------

A cut writes the header, then sends eight line requests, one every four
cycles, to all four partitions: line ``(WL + l) % 16`` and pixel ``WX``,
``l = 0`` to 7. Each partition returns its 64-bit row a fixed number of
cycles later, and the top writes the four rows, channel 0 first, into the
patch FIFO. A packet is 33 FIFO writes; cuts follow back to back, so one
packet every 33 cycles is cut while records wait.

The patch FIFO holds 512 words. A cut has room when the committed words
not yet read from the SRAM, plus 33 while a packet is being written, are at
most 479. Up to five words already read wait ahead of the link. A packet
becomes visible to the link only when its last word is written; a capture
restart or stop discards a packet that is still being written, and its
record counts as dropped.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - group clock; reset, asserted asynchronously, released in step with
       the other partitions
   * - ``pix_valid``, ``pix_sol``, ``pix_data[63:0]``
     - in
     - the channel's pixel port, straight from the block's ports
   * - ``cfg_enable``
     - in
     - capture run signal from the top
   * - ``cfg_line_offset[2:0]``, ``cfg_pixel_offset[9:0]``
     - in
     - offsets, taken when ``cfg_enable`` rises
   * - ``cfg_threshold[10:0]``
     - in
     - threshold, taken at each aligned line boundary
   * - ``flag_valid``, ``flag_sol``, ``flag_mask[7:0]``, ``flag_amp[10:0]``,
       ``flag_index[2:0]``
     - out
     - one flag word per aligned word, from a register
   * - ``cut_valid``, ``cut_line[3:0]``, ``cut_x[9:0]``
     - in
     - row request in aligned coordinates (line modulo 16)
   * - ``row_valid``, ``row_data[63:0]``
     - out
     - requested row, from a register, exactly 6 cycles after
       ``cut_valid``
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - registered scan enable from the top; test mode; chains

Capture timing. A word presented on ``pix_*`` at cycle ``t`` is captured
if it is valid and ``cfg_enable`` is high at cycle ``t + 3``. The cycle in
which ``cfg_enable`` is first high after being low is the capture start: the
word of cycle ``t - 3`` is raw word 0, the write pointer restarts at 0, the
offsets are loaded, and flags of the previous capture are discarded. The
top raises ``cfg_enable`` only with a common sol word, and lowers it for at
least one cycle before a new start.

Flags. Flags of aligned word ``k`` leave the partition once raw word
``k + 16`` and the few words after it that the filter needs have been
captured, at most 24 words after raw word ``k + 16``, and with the same
latency in every partition. ``flag_valid`` is high only for words of the
running capture, once for each aligned word ``k = 0, 1, 2 ...`` in order.

Row reads. The top sends no request in the 5 cycles before a capture start
or in the 4 cycles after it: a start comes at least 4 cycles after a
flush, which ends every cut, and the first record of a capture is released
many words after its start. The partition's behaviour for a request
closer to a start, or for a start without a valid sol word, is not
defined.
For a request ``(line, x)`` a partition reads raw pixels from
``p = ((line - lo) % 16) * 1024 + x - po`` (modulo 16,384) to ``p + 7``, which
lie in raw words ``p / 8`` and ``p / 8 + 1`` of the 2,048-word buffer, and
returns them with pixel ``p`` in bits 7:0.

Line buffer
~~~~~~~~~~~

The buffer holds 16 raw lines, 2,048 words, in four 512 x 64 SRAMs: raw
word ``n`` is in SRAM ``n % 4`` at row ``(n / 4) % 512``. In each cycle
every SRAM serves at most one access, by priority: the aligned-stream read
of word ``n - D`` when raw word ``n`` is captured, then a write held from
an earlier cycle, then a row read. A captured word is written in its
capture cycle unless its SRAM is reading, which happens only when
``D % 4 = 0``; it is then written in the next cycle. At full rate every
SRAM is busy in at most two of any four cycles, so a row read waits at
most two cycles for each of its two SRAMs, and a row is returned within the
fixed latency. The aligned read is thus always just in time, whatever the
offsets and valid gaps, and the path from the SRAM read to the
merge-table write stays within 10 cycles.

Top pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 1
     - SRAM read, output register
     - pcu_chan
   * - 2
     - two-word shifter
     - pcu_chan
   * - 3
     - neighbour window
     - pcu_chan
   * - 4
     - kernel sums
     - pcu_chan
   * - 5
     - magnitude, threshold, peak select, flag output register
     - pcu_chan
   * - 6
     - flag bus register
     - top, pcu_bus_pipe
   * - 7
     - channel combine
     - top, pcu_merge
   * - 8, 9
     - run merge, join with previous-line record
     - top, pcu_merge
   * - 10
     - merge-table write
     - top, pcu_merge

The table counts cycles at full rate. The neighbour window of word ``k``
needs the first two pixels of word ``k + 1``, which is one stage behind.

Line buffer budget
------------------

A raw word ``w`` is overwritten when raw word ``w + 2048`` is written. For
a window ``(WL, WX)`` the oldest word that channel ``c`` reads is::

    w0 = 128 * (WL - lo_c) + floor((WX - po_c) / 8)
       >= 128 * WL + WX / 8 - (D_c - 16) - 1

When the merge has taken ``K`` aligned words, a partition has captured at
most ``K + 16 + 24`` raw words, and a row read issued then reaches the SRAM
within 8 more cycles. The first row read is therefore safe if
``K + 48 <= w0 + 2047``, which the deadline ``K_dead`` guarantees for every
channel. Later rows of the window are read every four cycles and lie 128
words later each, so they are safe once the first is.

From completion (``K = 128 * (WL + 7) + (WX + 7) / 8 + 1``) to the deadline
a record has::

    K_dead - K_complete >= 2048 - D_max - 48 - 896 - 2

which is 63 words at ``D_max = 1039`` and 1,086 words at zero offsets. A
cut takes 33 cycles, so at the largest offsets the record being cut and
about one more can wait; at small offsets the pending table's 8 entries
set the burst that is absorbed. A record is released no later than its
write in line ``peak_line + 3``, before line ``WL + 7`` (at least
``peak_line + 4``) arrives, so a release never comes after completion.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_pix``
     - port
     - 8.695 ns
     - pixel datapath, both levels
   * - ``clk_ring``
     - port, asynchronous
     - 40 ns
     - ring node and the ring side of the configuration transfer
   * - ``clk_test``
     - port
     - 10 ns
     - shift clock divider only
   * - ``clk_shift0`` to ``clk_shift4``
     - divider in ``pcu_clock_ctrl``
     - 50 ns, rising at 0, 10, 20, 30, 40 ns, high for 10 ns
     - shift groups 0 to 4

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks of the flops
   * - ``func``
     - 0
     - 0 (held)
     - ``clk_pix`` and ``clk_ring``
   * - ``shift``
     - 1
     - 1 (held)
     - ``clk_shift<g>`` in group ``g``
   * - ``capture``
     - 1
     - timed input, 20 ns after ``clk_shift4``
     - ``clk_shift<g>`` in group ``g``

Shift group ``g`` (0 to 3) holds partition ``u_chan<g>`` and the top's bus
pipeline ``u_pipe<g>``; the pending table, the patch FIFO and the cut
sequencer join groups 1, 2 and 3; group 4 holds the rest of the top, the
ring domain included. The first synthesis gave the top 2,993 flops beside
1,447 in each partition group, which put 34% of the 8,770 scan flops in
group 4; moving those three units (561, 446 and 360 flops at
``PENDING_ENTRIES`` = 8) leaves no group above 23%. Each group's flops are clocked through a ``pcu_clock_mux`` that
selects ``clk_pix`` (or ``clk_ring`` for the ring domain) in functional
mode and ``clk_shift<g>`` in the test modes, so no edge clocks more than
one group. Each partition's ``clk`` port is named ``clk_pix`` in
functional mode and ``clk_shift`` in the test modes.

The divider is five flops on ``clk_test``, not scanned. While
``test_mode``, synchronized into ``clk_test`` by two flops, is low they are
cleared. Once it is high, stage 0 loads the NOR of stages 0 to 3 and each
later stage loads the one before it, so any start state becomes a single
one circulating with period 5 within five ``clk_test`` cycles. Stage ``g``
is ``clk_shift<g>``. The tester raises ``test_mode``, runs ``clk_test`` for
at least 10 cycles, and then applies shift data on the first
``clk_shift0`` rising edge.

``scan_en`` is registered once, in an unscanned flop clocked by group 4's
clock, and that register drives every scan enable and the SRAM wrappers'
enable hold. In capture the tester changes ``scan_en`` within 20 ns after
a ``clk_shift4`` edge; the register takes it at the next ``clk_shift4``
edge, so group 4's last shift edge still shifts, and the new value must
reach every group before ``clk_shift0`` rises 10 ns later. Chains run
only within a group, two per group, ten in all.

Floorplan
---------

The block is a 5:1 strip with the sensor receiver on the north and the
patch link on the south. From west to east it holds ``u_chan0`` and
``u_chan1`` (placed R0), the top's centre region, and ``u_chan2`` and
``u_chan3`` (placed MY), so that each partition's interface side faces the
centre. The outline follows from the synthesized area of every level over
the top's core (synthesis of the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - four partitions' standard cells (174,306 um2 each)
     - 697,225 um2
   * - the top's standard cells
     - 306,692 um2
   * - sixteen 512x64 SRAMs (784.48 x 191.34 um)
     - 2,401,638 um2
   * - two 512x32 and two 256x32 two-port SRAMs
     - 493,834 um2
   * - total
     - 3,899,389 um2

The plan put the design at about 77,000 cells as placed. Synthesis of the
RTL gives 12,609 cells in a partition and 18,876 at the top, 69,312
in all with the partition counted four times. The release 1.5 build's
final databases hold 15,147 and 25,900 standard cells, 86,488 in all
(fill, antenna diodes, SRAMs and partitions left out), so the design holds
about 86,000 cells as placed, 12% above the plan. Logic and flip-flops are
unchanged from synthesis. The growth is 13,187 timing-repair buffers,
2,461 tie cells (ties of one kind within 40 um share a cell, eight pins at
most), 2,477 clock-tree cells, 1,839 hold buffers, 1,223 port buffers and
959 SRAM detours and band junctions, less 4,960 synthesis buffers that
the floorplan removes. The results document gives the count by class for
each build.

At the starting utilization of 53% this is a core of 7.36 mm2, and on a
5:1 die with the core 20.16 um and 18.90 um inside it a die of about
6,180 x 1,236 um. The height and the width are then set by the partition:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 6,171.36 x 1,239.84 um (4.98:1, 7.652 mm2)
   * - core
     - 6,131.04 x 1,217.16 um (322 rows), 52.3% at synthesis
   * - partition
     - 1,200.48 x 1,081.08 um, 15.12 um under the core's north edge
   * - north row above the partitions
     - one row of 3.78 um, beyond the partitions' 10 um keep-out
   * - south band under the partitions
     - 120.96 um high
   * - channel between the partitions of a pair
     - 32.16 um
   * - centre region
     - 1,264.80 um wide

The die width is the smallest in the 6,150 to 6,212 um range for which the
partitions' TopMetal1 straps (one pair every 51.36 um) line up with one top
grid in all four positions: the core width less one partition must be a
whole number of strap pitches (96 here), as must the distance between the
partitions of a pair (24). The height is the partition, the south band,
the north row with the partitions' keep-out under it, and the core margins
(18.90 um south, 3.78 um north).

The north row holds a buffer for each of the 264 pixel ports, straight
below its pin, which drives the partition's pixel pin 11.34 um below. The
valid and start-of-line ports also feed the capture control in the centre
region: that branch gets a buffer of its own in the row at the centre
region's upper corner on its side, so that its wire runs along the row,
where repair repeats it every 500 um, and then down inside the centre
region. Without the row the pixel ports met the partitions' pins with no
buffer between, and the valid and start-of-line nets ran 1.2 to 2.5 mm
without a repeater.

Partition
~~~~~~~~~

In a partition the four line-buffer SRAMs (784.48 x 191.34 um each) are
stacked as horizontal strips against the outer side. Their pins lie on one
long edge, so the strips face in pairs across two logic bands, and a logic
column about 400 um wide runs on the interface side. The pixel pins are on
the partition's north edge above that column, and every other pin is on its
south edge at the inner corner.

A core of 1,073.52 um less the four strips (765.36 um) leaves two bands of
154.08 um. Each band faces the pin edges of two SRAMs, 206 functional pins
each, of which the 64 bit-mask pins are tied high beside it (the 142 BIST
pins of each are tied off there too). About 218 nets
per band run its length to the logic column: the read data of both SRAMs
from their capture registers (128), the write data from the register that
serves the pair (64), and addresses and controls (26). A band offers
367 horizontal tracks on each of Metal3 and Metal5 (0.42 um pitch); with
the router's 15% adjustment and the Metal5 supply straps about 570 remain,
so the long nets take under 40% of them. Bands of 115 um overflowed at the
pin edges in the first partition route, and bands of 184 um routed clean;
the 154 um bands route without overflow (see the run records).

Centre region and south band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre region (1,264.80 um) is narrower than two SRAMs side by side
(1,371 um for the FIFO pair), so the four top SRAMs stand in one column in
the middle of it, in two pairs whose pin edges face each other across a
logic band. The merge tables (702.83 x 136.97 um) sit next to the south
band, where the flags arrive, with a band of 160 um between them; the patch
FIFO (685.49 x 219.77 um) sits above them with a band of 155 um. Each band
faces two SRAMs of 218 and 220 functional pins. Logic columns of about
270 um run on either side of the SRAM column, which stands 10 um above the
south band, with 20 um between the pairs, and ends 22.6 um below the core's
north edge.

The south band runs unbroken from the west edge to the east edge and
carries the flag, request and row buses and their pipeline registers on
Metal3 and Metal5. Under ``u_chan1`` it carries both west channels' ports
(about 130 nets each) and the west-edge ring and scan nets, about 330 nets
against about 440 horizontal tracks left in 120.96 um after the router's
adjustment and the supply straps.

The plan put the pipeline registers of ``u_chan1`` and ``u_chan2`` under
their partition's inner corner, and those of ``u_chan0`` and ``u_chan3``
300 to 550 um from the centre region, so that neither half of an outer
channel's run exceeds 1.5 mm. The placer does not keep cells in a region
without a group, and the regions first written had none: in the release
1.0 build none of ``u_pipe0``'s 251 cells lay inside its region, and
placement without the regions is identical cell for cell. With groups the
detailed placer could not legalize the band's repeaters (DPL-0036), so the
flow writes no regions and the timing-driven placer places the registers;
setup is met with the repeaters below. No top cell can sit over a
partition, so every net that would join the south band outside the centre
region to a cell above the band inside it is split by a buffer at the
centre region's lower corner on its side. Every top net then lies in the
band or in the centre region, and repair places repeaters every 500 um in
rows.

Power
-----

Partitions route Metal1 to Metal5 and build their grid on Metal5 and
TopMetal1. The TopMetal1 straps (15 um wide, one pair every 51.36 um) run
the full height and are the partition's supply pins. Metal5 straps cross the
SRAMs' Metal4 supply pins (2.2 um every 15 um), and outside the SRAMs Metal5
straps of 2 um, one pair every 30.24 um, join the TopMetal1 straps
east-west. Each joining strap lies midway between two rails, so that it
clears the rails' via stacks, and it connects to TopMetal1 only. The top
builds the same grid up to TopMetal1, with 5 um straps, which leave room
for its signals on TopMetal1, and its joining straps outside the
partitions and SRAMs, and uses no TopMetal2, which is the chip's. The chip
feeds five taps per rail from its TopMetal2 along the long centreline
(y = 619.92 um, 480.06 um in a partition's own coordinates): one on the
strap pair of each partition that crosses its load centroid (x = 625.92 um
for VDD and 600.24 um for VSS in the partition's own coordinates, mirrored
with it) and one on the strap pair nearest the block's centre. The top
draws TopMetal1 of its own over each partition strap, on the same net, so
that the chip's taps meet the top's wires.

The partition's load centroid (x = 622 um) lies about 160 um inside its SRAM
strips, which draw about 15 mW of the 37 mW workload power, while its logic
draws 22 mW, 14 mW of it in the logic column. The SRAM strips' Metal5 straps (2.2 um, one pair
every 15 um) end at the last TopMetal1 strap over the strips, so the first
grid fed the logic column from the tap only through the Metal5 straps of the
two bands, and the column dropped about 3 mV more than the strips. Each
strip strap is therefore carried on over the strip's edge to the first
TopMetal1 strap of its net in the logic column. A VDD strap passes a VSS
TopMetal1 strap on its way, whose via stacks to the rails sit on Metal5 in
every row, so it jogs just beyond the strip's edge to the nearest height
that clears them by 0.5 um.

A rail between two straps of its net is fed from both sides and has no
point further than 23.2 um (half the gap between the top's straps) from a
feed; a rail that ends at a macro's keep-out is fed from one side. The
top's centre region begins 29.2 um west of its first VDD strap and ends
29.2 um east of its last, and in scan shift two size-16 clock buffers at
its west edge dropped 12 mV more than the rails beside them (1.716% at 1.25
times against 1.25%). Wherever a run of rows ends further than 23.2 um
from a strap of a net, the top therefore draws a 5 um TopMetal1 strap of
that net as close to the end as the other straps allow, with the grid's
via stack at each rail: VDD at the centre region's edges and beside the
centre SRAMs, VSS at both ends of the south band and the north row, ten
straps in all. The partition's one such run (VDD, 26.6 um) has no room for
a strap beside the other net's 15 um strap and keeps its grid.

The requirement of 2% static drop per rail at 1.25 times the workload's
power is shared between the levels, since their drops add: 0.6% for the
partition and 1.0% for the top at the workload's own power (0.75% and
1.25% at 1.25 times). The top gets the larger share because the south
band is fed over millimetres of Metal5 from the centre tap.

RTL freeze
----------

The RTL was frozen at commit 621341c, together with a first outline of
6,376.80 x 1,300.32 um (4.90:1, 48.7%). The outline above, a 5:1 die at
53%, was frozen at commit d9e9c07 from the same synthesized area. The
RTL and the testbenches under ``rtl/`` and ``tb/`` change after it only for
a failing test, a report or a review finding, which is named in the commit
that makes the change. Coverage of lines and branches is held to 90% at both
levels from the freeze on, by the sign-off command's coverage check in CI.
