Bench integration and mutants
=============================

The twelve bench runs passed at both levels at the first integration of
the full RTL (``signoff run --only lock,design,bench``), 4.4 s of
simulation in all, with ``patch_cycles`` 33 in the workload run. Coverage
of lines and branches passed at both levels.

Top level
---------

The first mutant run caught 24 of 30 over all modules (85% needed)::

    FAIL  mutants      1 of 2 items passed, 314 s
            fail all: 80 % (at least 85), 24 of 30 caught

Two survivors were reachable at the ports:

* a stuck bit in the high-pass filter's peak select of channel 3. The
  scenes never had two flagged pixels of one word with equal magnitude.
  Pixel pairs on channel 3 alone whose magnitudes tie at 194 were found by
  a search over the background noise and added to ``merge_shapes``.
* a stuck pair bit in the pending table's age order (slots 0 and 7). The
  bench compared packets as a set. It now also checks that a record
  released earlier whose window completed more than four words earlier
  reaches the link first, and a second ``overflow`` segment fills the
  eight slots in order and releases a ninth record into slot 0 while
  slot 7 still waits.

After both::

    PASS  mutants      2 of 2 items passed, 261 s

26 of 30 over all modules and 18 of 20 in control logic. The survivors
left are: an extra row-read request on one bank (the read data is never
used), the scan-enable hold on a merge-table write enable (scan_en is 0 in
every functional run), and the partitions' reset and start registers,
which the top's run signal makes redundant (a partition that misses its
reset is cleared by ``cfg_enable`` low before any capture).

Partition
---------

Through the top-level bench only 20 of 30 partition mutants are caught,
because a mutant in one channel is masked by the other three channels and
by the merge. A bench of the partition alone (ten runs, 1.7 s of
simulation, run by the sign-off command as an extra bench of ``pcu_chan``)
checks every flag word and row at the partition's ports::

    before:  fail all: 66.667 % (at least 85), 20 of 30 caught
    after:   27 of 30 over all modules, 20 of 20 in control logic

Three survivors are left. One changes the write pointer only for a start
without a valid sol word, which the top never gives; two change SRAM read
enables in ways that give identical port traces in every cycle of the
functional runs (the outputs were recorded cycle by cycle with and without
each mutant).

Survivors traced for release 1.3
--------------------------------

Nine survivors were left in release 1.2: three at the partition (27 of 30)
and six at the top (26 of 30 over all modules, 18 of 20 in control
logic). Each was traced to the behaviour that it changes.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Outcome
   * - partition 2
     - ``next_pointer`` cleared to 256 in place of 0 at a start
     - caught by the new ``starts`` run, which starts capture without a
       valid sol word; the interface document now states where raw word 0
       lands then
   * - partition 4
     - read enable of bank 0 also asserted during a write
     - proved equivalent at the ports in functional mode
       (``make mutant-proofs``, ``partition_4``)
   * - partition 14
     - bank 3 enabled in every cycle
     - proved equivalent at the ports in functional mode (``partition_14``)
   * - top 0
     - channel 2 reads bank 2 with every row request
     - proved equivalent at the partition's ports (``top_0``)
   * - top 20
     - channel 2's high-pass unit without reset
     - proved equivalent at the unit's flag outputs outside the first
       cycle of a reset (``top_20``)
   * - top 104
     - channel 3 loads its pixel offset in every cycle
     - proved equivalent (``top_104``)
   * - top 108
     - channel 0 captures while disabled
     - caught: every segment now leads with 24 full-scale words before the
       first sol, which a disabled channel must not write
   * - top 10
     - channel 1's reset synchronizer second stage stuck at 1
     - open: by reasoning, not proved, the channel clears itself within
       two cycles because its run signal is low during the reset, and the
       one stale word that it can write into its line buffer is rewritten
       before any read reaches a flag or a packet; a proof needs a model
       of the line buffer's contents
   * - top 17
     - the merge table written while ``scan_en`` is high
     - open: a difference shows only when a capture runs on across a
       shift without a reset, where the netlist holds scan data; the
       specification states the enable hold but not what a capture does
       across a shift

The bench cannot observe an SRAM's pins: a checker bound to the kit
macro, which caught partition mutants 4 and 14 at their first cycle, was
rejected by the sign-off command's design check as reaching inside the
design (``fail bench/inside``), so the access schedule is shown by the
proofs instead. Each proof has a control that must fail, and
``make mutant-proofs`` fails when a proof is not proved or a control
passes (seen on a proof of a mutant that drops bank 3's row reads).

Scores of the sign-off command before and after, each from its own bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2
     - After
   * - ``pcu_chan``, all modules
     - 27 of 30
     - 28 of 30, the other two proved
   * - ``pcu_chan``, control logic
     - 20 of 20
     - 20 of 20
   * - top, all modules
     - 26 of 30
     - 26 of 30, three of the four proved
   * - top, control logic
     - 18 of 20
     - 19 of 20, the other proved

Coverage of the partition's bench rose to 100% of lines and branches; the
top's stayed at 99.4% and 99.2%.
