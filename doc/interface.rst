Fenugreek-PCU interface
=======================

Fenugreek-PCU takes four word-synchronous pixel streams, one brightfield
(channel 0) and three darkfield (channels 1 to 3), finds defects in them and
sends one patch packet per defect event on a 64-bit valid/ready link. It is
configured over a daisy-chained register ring. This document gives what is
seen at the ports and registers, fully enough to verify the block from. The
rules that produce the packets are in the specification (`Fenugreek-PCU
specification`, sections Alignment, High-pass filter and Record merge).

Ports
-----

All pixel-domain ports are timed against ``clk_pix``, the ring ports against
``clk_ring``. Delays are outside delays at the slow corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Timing
   * - ``clk_pix``
     - in
     - 1
     - north
     - clock
     - 8.695 ns (115 MHz)
   * - ``rst_pix_n``
     - in
     - 1
     - north
     - async
     - asserted low asynchronously, released through a synchronizer
   * - ``pix<c>_valid``, ``pix<c>_sol``, ``pix<c>_data[63:0]``, c = 0 to 3
     - in
     - 1, 1, 64
     - north, channel order west to east
     - ``clk_pix``
     - 3.5 ns input delay
   * - ``patch_valid``, ``patch_last``, ``patch_data[63:0]``
     - out
     - 1, 1, 64
     - south
     - ``clk_pix``
     - 3.9 ns output delay
   * - ``patch_ready``
     - in
     - 1
     - south
     - ``clk_pix``
     - 4.3 ns input delay
   * - ``clk_ring``
     - in
     - 1
     - west
     - clock
     - 40 ns, asynchronous to ``clk_pix``
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - async
     - asserted low asynchronously, released through a synchronizer
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - 1, 32
     - west
     - ``clk_ring``
     - 22 ns input delay
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - 1, 32
     - east
     - ``clk_ring``
     - 22 ns output delay
   * - ``clk_test``
     - in
     - 1
     - west
     - clock
     - 10 ns, test modes only
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 0 in functional mode, 1 in scan shift and scan capture
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk_shift4``
     - 20 ns input delay; registered once inside the block
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10, 10
     - west
     - ``clk_shift<g>``
     - 20 ns; chain ``2g`` and ``2g+1`` belong to shift group ``g``

Pixel input
-----------

Each channel delivers one 64-bit word of eight 8-bit pixels in a cycle in
which ``pix<c>_valid`` is high. Pixel ``i`` of a word is in bits
``8i+7:8i``. A line is 1,024 pixels, or 128 words, and ``pix<c>_sol`` is
high with the first word of each line. Words are never stalled. The four
channels are word-synchronous: the receiver asserts the four valids in the
same cycles and the four sols with the same word. Data and sol are ignored
in cycles in which valid is low.

Capture starts at the first cycle, after the block is enabled, in which all
four channels present a valid word with sol high (a common sol). That word
is raw word 0 of raw line 0 in every channel. While capture runs, the block
compares the four valids and sols in every cycle:

.. list-table::
   :header-rows: 1

   * - Condition in a cycle while capture runs
     - Counter
     - Action
   * - the four valids differ
     - ``VALID_MISMATCHES``
     - capture restarts
   * - the valids are all high and the sols differ
     - ``FRAMING_ERRORS``
     - capture restarts
   * - the valids are all high, the sols are all high, and the word is not
       word 0 of a line
     - ``FRAMING_ERRORS``
     - capture restarts
   * - the valids are all high, the sols are all low, and the word is word 0
       of a line
     - ``FRAMING_ERRORS``
     - capture restarts

The word of the failing cycle is not captured. A restart discards the
merge state, drops and counts every record that waits in the pending table
or is being cut, and then waits for a common sol. A common sol that comes
less than four cycles after the failing cycle does not start capture. The
new capture takes the offsets in force at the common sol that starts it.

Only one condition is counted in a cycle, the first in the table's order.

A partition starts capture whenever its ``cfg_enable`` rises, whether or
not the word of the start cycle is valid and has its sol high
(`Fenugreek-PCU specification`, section Partition interface). The top
raises ``cfg_enable`` only with a common sol word, but the partition itself
behaves as follows. The write pointer restarts at 0, and raw word 0 is the
first valid word captured in the start cycle or later, with its sol high or
low. The offsets are those present in the start cycle. Flags and rows then
follow from raw word 0 exactly as after a start with a sol word. Later words
are numbered in the order of capture, and a word that begins a raw line may
have its sol low. A captured word with its sol high is always written as
word 0 of the raw line that the count has reached. At a count that is not a
multiple of 128 this moves the write pointer back, and the flags and rows
that follow are not defined.

Patch link
----------

The link carries packets of exactly 33 words. A word is transferred in a
cycle in which ``patch_valid`` and ``patch_ready`` are both high. Once
``patch_valid`` is high, it stays high and ``patch_data`` and
``patch_last`` stay unchanged until the word is transferred.
``patch_last`` is high with the 33rd word of each packet. A packet that
has begun on the link is always completed. ``patch_ready`` may change in
any cycle; with ``patch_ready`` high in every cycle and packets waiting,
the link transfers one word in every cycle.

Packet format
~~~~~~~~~~~~~

Word 0 is the record header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``amplitude``
     - largest filter magnitude of the event
   * - 20:11
     - ``peak_x``
     - aligned pixel of that magnitude, 0 to 1023
   * - 36:21
     - ``peak_line``
     - aligned line of that magnitude, counted from 0 at the capture start,
       modulo 65,536
   * - 46:37
     - ``window_x``
     - first pixel of the window, ``clamp(peak_x - 3, 0, 1016)``
   * - 62:47
     - ``window_line``
     - first line of the window, modulo 65,536
   * - 63
     - reserved
     - 0

Words 1 to 32 hold the 8 x 8 pixel window of all four channels, in
aligned coordinates: word ``1 + 4*l + c`` holds line ``window_line + l``
of channel ``c``, pixels ``window_x`` to ``window_x + 7``, pixel
``window_x`` in bits 7:0. The pixels are the raw pixels of the channel as
received, at the aligned position (see the specification, section
Alignment). In a line whose aligned pixels below the channel's pixel
offset come from the previous raw line, the row carries those raw pixels
unchanged.

Register ring
-------------

The ring carries one 32-bit word in each ``clk_ring`` cycle in which
``ring_in_valid`` is high. Every word leaves on ``ring_out_valid`` and
``ring_out_data`` exactly one ``clk_ring`` cycle after it arrived, changed
only if it was a request served by this block. The block's node number is
5.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``request``
     - 1 for a register access; words with 0 are forwarded unchanged
   * - 30:27
     - ``node``
     - node addressed
   * - 26
     - ``done``
     - 0 on the way to the node; the node sets it to 1
   * - 25
     - ``write``
     - 1 for a write, 0 for a read
   * - 24:22
     - reserved
     - forwarded unchanged
   * - 21:16
     - ``address``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data on the way back

A word with ``request`` 1, ``node`` 5 and ``done`` 0 is served: a write
updates the register and the word is forwarded with ``done`` 1 and its data
unchanged; a read is forwarded with ``done`` 1 and ``data`` replaced by the
register value, reserved bits read as 0. A write to a read-only or unused
address changes nothing; a read of an unused address returns 0. Both still
set ``done``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``enable``
   * - 0x01
     - ``STATUS``
     - RO
     - 0x0000
     - bits 1:0 capture state: 0 idle, 1 armed, 2 running, 3 stopping
   * - 0x02
     - ``DROPS``
     - RO
     - 0x0000
     - records dropped, saturating at 0xFFFF
   * - 0x03
     - ``FRAMING_ERRORS``
     - RO
     - 0x0000
     - saturating count
   * - 0x04
     - ``VALID_MISMATCHES``
     - RO
     - 0x0000
     - saturating count
   * - 0x05
     - ``PACKETS``
     - RO
     - 0x0000
     - packets completed on the link, modulo 65,536
   * - 0x08 + c
     - ``THRESHOLD<c>``
     - RW
     - 0x07FF
     - bits 10:0, flag threshold of channel c
   * - 0x0C + c
     - ``OFFSET<c>``
     - RW
     - 0x0000
     - bits 9:0 ``pixel_offset`` (0 to 1023), bits 12:10 ``line_offset``
       (0 to 7) of channel c

The RW registers are held in the ring domain and reset by ``rst_ring_n``.
The counters and the capture state are held in the pixel domain and
cleared by ``rst_pix_n``; a read returns a copy that is refreshed
continuously and is at most 12 ``clk_ring`` cycles old when both clocks run
at their nominal periods. The ring domain's copy reads 0 after a ring reset
until the first refresh.

A read that follows a write to the same RW register, in any later ring
cycle, returns the written value. Two words for this node in consecutive
cycles are each served in their own cycle, in order.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The RW registers are copied to the pixel domain continuously; a write is
seen there at most 12 ``clk_ring`` cycles later.

* ``enable`` rising arms capture, which starts at the next common sol.
  A write of ``enable`` low always reaches the pixel domain, even when
  ``enable`` is set again in the next ``clk_ring`` cycle. ``enable``
  falling while capture runs is held as a stop request that a
  later rise cannot cancel: capture stops after the last word of the
  current raw line, every record that waits or is being cut is dropped
  and counted, the merge state is discarded, and packets already complete
  in the patch FIFO are still sent. The stop completes in the cycle after
  the last word of the current raw line, or at once when the request
  arrives between lines. A common sol in that cycle or in the next three
  does not start capture. If ``enable`` is high once the stop has
  completed, capture is armed again and starts at the next common sol.
  An error before a pending stop completes is counted and ends the stop
  too. The block is then armed if ``enable`` is high and idle if it is
  low.
* ``OFFSET<c>`` is taken at each capture start (including a restart after
  an error), never while capture runs.
* ``THRESHOLD<c>`` takes effect at an aligned line boundary. The line
  depends on the transfer latency, but it is the same line in all four
  channels.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - After release
   * - ``rst_pix_n``
     - 4 ``clk_pix`` cycles, with ``clk_ring`` running
     - capture, partitions, merge, pending table, patch FIFO, counters,
       the pixel domain's copy of the configuration, the pixel side of the
       configuration transfer
     - the configuration copy holds the reset values until the ring
       domain's image arrives (at most 12 ``clk_ring`` cycles); capture
       then starts at the next common sol if ``enable`` is set
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles, with ``clk_pix`` running
     - the RW registers, the ring output, the ring side of both transfers
     - the reset values are sent to the pixel domain, which sees
       ``enable`` low and stops capture at the end of the current raw
       line; the counters are not changed

Both resets are asserted asynchronously and released through two-flop
synchronizers. The first ``clk_ring`` rising edge at which the ring node
serves a word is the third after ``rst_ring_n`` rises. While ``rst_ring_n``
is low and until that edge, ring words are neither served nor forwarded and
``ring_out_valid`` is low. While ``rst_pix_n`` is low and until capture
starts, pixel words are ignored, and ``patch_valid`` is low until a packet
is complete in the FIFO. A reset of one domain alone does not disturb the
other domain's logic except through the effects listed above.

In scan shift and scan capture every reset is held inactive at its point
of use, so that flops that carry chain data never clear anything.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ring write and a later ring read of the same register
     - the read returns the written value
   * - a line-buffer write and a patch read of the same SRAM row
     - the patch read never addresses a word that is being written or
       that has been rewritten since its window arrived: a record whose
       first row read cannot start before its deadline is dropped and
       counted
   * - a cut when the patch FIFO lacks room for a whole packet
     - the cut waits; its record stays in the pending table and may reach
       its deadline and be dropped
   * - a merge-table read and write of the same entry in one cycle
     - the read is not issued to the SRAM; the data being written is
       forwarded to the reader
   * - a configuration write while capture runs
     - offsets wait for the next capture start; ``enable`` as above;
       thresholds from a line boundary
   * - a record release into a full pending table
     - the record is dropped and counted
   * - a release and deadline drops in the same cycle
     - each is counted; ``DROPS`` adds their number in that cycle
   * - several complete records in the pending table
     - the one released first is cut first
   * - ring words during a ring reset
     - dropped, not forwarded
