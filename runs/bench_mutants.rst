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
