Release 1.5
===========

Release 1.5 mends the loss of a short low pulse of ``CONTROL.enable`` in
the configuration transfer, makes ``make flat-timing`` fail on a negative
slack, and lays the top out again with the new RTL. The partition's RTL
and layout are those of release 1.4. Figures come from the release 1.5
build unless a run below is named. It began as a clean checkout of commit
384e701, built with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``;
commits 1d35bd6, 03fd162 and bf1d0b0 were pulled in after the misses
below, and the stages whose inputs changed ran again each time.

Short enable pulse
------------------

``pcu_config_cdc`` loads its held word from the ring domain's register
image only while its request and acknowledge are both low, once in each
four-phase round of about seven ``clk_ring`` cycles. ``enable`` written 0
and then 1 between two loads never reached ``pcu_capture_ctrl``, so
capture did not stop: records that waited at the end of the line were
still cut and sent, ``DROPS`` did not count them, ``STATUS`` read running
where it must read stopping, and the line numbers and offsets of the old
capture carried on.

A ring-side register now records a low ``enable`` until the next load, and
that load sends ``enable`` low for one round, however soon ``enable`` is
set again. It adds one flop and two gates to the top.

The top-level testbench's ``config_traffic`` run gained five stop
requests (its segments 2 to 6), each written as ``CONTROL`` 0 and then 1
with 0 to 4 ring cycles between the writes, in the last line of a running
capture. Each checks ``STATUS`` (running, stopping, armed), ``DROPS`` by
the model's count, the packets complete before the stop, and the next
capture's packets from line 0 with the offsets written before the request.
On the RTL of commit 04ffdfd (release 1.4) the run fails with 107
failures, among them::

    FAIL 95021 ns: segment 2: STATUS still reads 0002 80 reads after the stop request, after 0 reads of stopping
    FAIL 96221 ns: segments 0 to 2: DROPS rose by 0, expected 2 (9 packets received)
    FAIL 122581 ns: segment 3: unexpected packet amp 374 peak (7, 500) window (4, 497) (header 00023e2000efa176)
    FAIL 122581 ns: segments 3 to 3: DROPS rose by 6, expected 2 (14 packets received)

On the mended RTL the run passes. At this bench's fixed timing release
1.4 lost the stop for 0, 2 and 3 ring cycles between the writes; for 1
and 4 the low reached the capture control, since that depends on where
the writes fall in the transfer round. Each gap is tried at one timing
only. A stop request between lines, a common sol within three cycles of a
stop and an error while a stop is pending are not tested. The bench's 12
runs take 4.9 s (5.1 s before). Coverage of the top is 99.4% of lines and
99.2% of branches, and 26 of 30 drawn mutants and 19 of 20 in control
logic are caught (development run of the bench, coverage and mutant
checks on commit dce6046).

Flat timing gate
----------------

``make flat-timing`` used to succeed whenever sta printed a summary line.
The target now passes every session's report to
``checks/flat_timing_verdict.py``, which fails on a negative setup or hold
WNS, a missing, repeated or unparsed summary line, or a summary of another
mode or corner; a failed sta session fails the target too. It was run with
stub sta programs (``make flat-timing STA=stub FLAT_CORNERS=slow
FLAT_MODES=func``)::

    summary func slow setup_wns -1.000 setup_tns -50.000 hold_wns -0.500 hold_tns -20.000
    flat-timing FAIL build/flat_timing/func.slow.rpt: setup_wns -1.000 ns is negative
    flat-timing FAIL build/flat_timing/func.slow.rpt: hold_wns -0.500 ns is negative
    make: *** [Makefile:63: flat-timing] Error 1

A hold WNS of -0.002 ns, no summary line, a summary of ``func fast`` in the
``func slow`` session and the summary line without mode and corner
(``summary stub ...``) failed alike, and an sta that exits with an error
failed the target although its summary passed. A summary of +0.197 ns and
+0.074 ns passed.

Top ECO
-------

The first sign-off run of the release 1.5 build failed at the top in two
checks::

    fail setup/func/slow_1p08V_125C: -0.007447 ns (at least 0), u_merge.record_peak[14]$_DFFE_PP_/Q to u_merge.queue_entry[1][4]$_DFF_P_/D
    fail port_skew/func/slow_1p08V_125C/clk_pix: 0.56025 ns (at most 0.5), u_cut.fifo_data[62]$_DFF_P_/CLK at 4.009, mean 4.569; 2 of 108 port registers over

The ECO's repair session had left the merge loop at +0.303 ns, and its
report gave 26,645 rerouted nets, every net of the top. The partition
lead step reused the variable that held the pin signatures taken before
the edits, so no net matched and every wire was destroyed and routed
again. That has been so since the lead step came in (release 1.4, whose
top was routed again in full by its ECO too). With the variable renamed,
the ECO reroutes the 352 nets whose pins changed, and sign-off read setup
+0.239 ns.

The port skew stayed: the two registers of ``u_cut.fifo_data[61]`` and
``[62]`` sat 0.563 ns before the mean at sign-off, where the clock-tree
stage, on placement parasitics, had not found them early enough to
rehang. The ECO now delays every top port register that its routed
parasitics clock more than 0.3 ns before the mean of the pixel-clock
registers, with ``sg13g2_buf_2`` stages at its clock pin (commit 03fd162).
Sign-off then passed at the top, but ``make check-port-skew``, which also
counts the top's registers on the partitions' pins, failed::

    u_chan3  cfg_pixel_offset[6]  top  1  4.041  4.041  -0.533  u_pipe3.chan_cfg_pixel_offset[6]$_DFF_P_ (clk_pix) FAIL
    summary func slow ports 808 registers 2882 failing 2 worst_skew -0.533 limit 0.500 FAIL

The ECO's search now takes in the paths from and to the partitions' pins
too (commit bf1d0b0)::

    eco: port register u_cut.fifo_data[62]$_DFF_P_ clocked at 4.195 ns against a mean of 4.790 ns, 4 stages, now 4.593 ns
    eco: port register u_pipe3.chan_cfg_pixel_offset[6]$_DFF_P_ clocked at 4.224 ns against a mean of 4.790 ns, 4 stages, now 4.619 ns
    eco: 19 of 619 port registers delayed

The clock-tree stage keeps its own port-register search, which follows
only buffers and inverters and leaves out the partitions' pins, so the
two stages can disagree on which registers count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Reroute fixed (1d35bd6)
     - Top ports (03fd162)
     - Release 1.5 (bf1d0b0)
   * - top sign-off
     - SIGNOFF PASS, 29
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - ``make check-port-skew``, func slow
     - 0.423 ns
     - 0.533 ns, fails
     - 0.533 ns, fails
     - 0.422 ns
   * - setup, func, slow
     - +0.197 ns
     - +0.239 ns
     - +0.212 ns
     - +0.243 ns
   * - hold, fast
     - +0.074 ns
     - +0.064 ns
     - +0.065 ns
     - +0.071 ns
   * - port skew (sign-off)
     - 0.342 ns
     - 0.563 ns
     - 0.287 ns
     - 0.284 ns
   * - power at the workload
     - 183.50 mW
     - 183.39 mW
     - 183.41 mW
     - 183.56 mW
   * - clock network power
     - 12.86 mW
     - 
     - 12.78 mW
     - 12.93 mW
   * - cell area
     - 458,484 um2
     - 456,780 um2
     - 456,884 um2
     - 457,369 um2

The sign-off command counts 364 excepted endpoints against 358 in
release 1.4, under the same 19 exceptions, and 27,346 timed endpoints
against 27,335. The six were not traced; the release run compared this
build with its own record, not with release 1.4's.

The partition's recorded runs gave SIGNOFF PASS with the figures of
release 1.4 (35.99 mW, setup +0.632 ns, hold +0.109 ns), since its
layout is unchanged. The top's power rose by 0.06 mW against release 1.4,
in the clock network, where the 19 delayed port registers took their
buffer stages.

Own checks
----------

On the release 1.5 layout ``make signoff`` ran every own check.
``scan-sim`` (88,358 bits), ``scan-random`` (32 of 32 states in each of
three seeds, at most 4 cycles), ``fourstate``, ``check-physical`` (hold
buffers 1.25% and 3.76%, TopMetal2, taps, shift IR at 1.25 times 0.190%
and 0.163% in the partition, 0.213% and 0.232% at the top),
``mutant-proofs`` (10 of 10 as required) and ``check-port-skew`` passed::

    summary func slow ports 808 registers 2882 failing 0 worst_skew +0.422 limit 0.500 PASS

``flat-timing`` passed with the new verdict::

    summary func slow setup_wns 0.243 setup_tns 0.000 hold_wns 0.246 hold_tns 0.000
    summary func fast setup_wns 2.707 setup_tns 0.000 hold_wns 0.076 hold_tns 0.000
    flat-timing: no negative setup or hold slack in 6 mode and corner sessions

``check-views`` still fails and is listed::

    class input_hold func slow worst view 0.476 flat 0.397 (+0.079) pins 85 below 1.0 ns, most optimistic u_chan1/cut_line[3] +0.126 FAIL
    class insertion func slow u_chan0 view 1.782 flat 1.833 difference -0.051 FAIL
    class insertion func slow u_chan1 view 1.782 flat 1.843 difference -0.061 FAIL

The views are those of release 1.4; the flat side moved with the top's
new layout. The pending list, which is locked, still gives the figures of
release 1.4 (``u_chan3/cut_x[2]``, 0.123 ns; channel 3, 0.055 ns).

After the build, ``signoff run signoff/NAME.toml --release`` gave SIGNOFF
PASS at both levels (28 and 30 checks passed), ``make handoff`` built the
views and ``make results`` wrote the results document. The layout pictures
under ``runs/`` are drawn from this build. The clock-pin slew at the slow
corner was not read again at the top.
