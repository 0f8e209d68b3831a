Scan stitching
==============

Chains are stitched by ``flow/scan_stitch.py`` on the detailed-placed
database and written to ``build/LEVEL/scan_chains.txt``. A flop's group is
found by tracing its clock pin back through buffers and inverters to the
clock mux that drives it (``u_clock_ctrl.u_mux_group<g>`` or
``u_mux_ring``) or to a port. The flops on ``clk_test`` (the divider and the
test-mode synchronizer), the scan enable register (the flop that drives the
partitions' ``scan_en`` pins) and both stages of every ``pcu_sync2`` and
``pcu_reset_sync`` are not scanned and are put back to their plain flop
masters. The synchronizers are found by their instance names, and each one
is then checked to be a first stage that feeds exactly one flop's ``D``.

Each group's flops are split in two halves along the longer side of their
spread, and each half is ordered by nearest neighbour. In the partition a
chain starts at the flop nearest its ``scan_in`` port. At the top a group's
half ends at the flop nearest the partition's ``scan_in`` pin, so that the
chain runs from the west edge through the top's flops into the partition.
Every chain port gets a ``sg13g2_buf_4`` beside it, and so do ``scan_en``
and ``test_mode``, which ``buffer_ports`` leaves alone because of their case
analysis.

Chain file
----------

Each chain is one ``chain`` line, its items in shift order, and ``end``:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, group (``-`` in the partition), scan-in port, scan-out port,
       flops on the chain, partitions' flops included
   * - ``flop``
     - instance name as in the netlist
   * - ``block``
     - partition instance, its chain, flops on that chain

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Left plain
     - Port buffers
   * - ``pcu_chan``
     - 2 of 659
     - 1,318
     - 0
     - 6
   * - ``fenugreek_pcu`` (first trial, on the earlier top netlist)
     - 8 of 723 or 724, 2 of 1,482 or 1,483
     - 3,478 own, 8,750 with the partitions
     - 20
     - 21
   * - ``fenugreek_pcu`` (current RTL)
     - 2 each of 724, 1,004, 946, 903 and 799
     - 3,478 own, 8,750 with the partitions
     - 20
     - 22

The check after stitching traces every chain from its ``scan_in`` port
through the ``SCD`` pins to its ``scan_out`` port and passed on the
partition::

    PASS  membership     1318 scan flops, 0 on no chain, 0 on two, 0 not scan flops
    PASS  chain 0        scan_in[0] to scan_out[0]: 659 flops
    PASS  chain 1        scan_in[1] to scan_out[1]: 659 flops
    PASS  scan enable    1318 SCE pins driven from scan_en
    PASS  balance        chains of [659, 659] flops

The top trial ran on the top netlist that was placed before the pending
table, the patch FIFO and the cut sequencer moved to groups 1 to 3, and
failed the group shares as it should::

    FAIL  group shares   group 0 1447 (16.5%), group 1 1446 (16.5%), group 2 1446 (16.5%),
                         group 3 1446 (16.5%), group 4 2965 (33.9%) of 8750, limit 25%

On the current RTL the group shares are within the limit, with group 1
the largest at 22.9% (see `Top-level clock tree trial`). The top's
``scan_en`` port buffer was added after that trial, and the chains came out
the same with it.

The check was also run once on a partition database with the ``SCD`` pin of
the 301st flop of chain 0 disconnected::

    FAIL  chain 0        scan_in[0] to scan_out[0]: after u_linebuf.read_data\[184\]$_DFF_P_
                         the chain reaches no flop, not u_linebuf.read_data\[183\]$_DFF_P_

The same check runs again on the final database of each level, where it
follows the chains and the scan enable through the buffers that repair
adds.

First run
---------

The first version of the stitcher swapped the unscanned flops' masters
with ``swapMaster``, which refuses a master with fewer pins
(``ODB-0045 Failed(termSize) to swap: sg13g2_sdfrbpq_1 -> sg13g2_dfrbpq_1``).
The plain flop is now created in the scan flop's place under the same name
and with the same nets.

The first clock tree run on the stitched partition left the scan enable
net unbuffered, with 1,318 loads and a slew of 21.9 ns against the limit of
2.51 ns, because ``repair_design`` skips a net held constant by the
functional mode's case analysis on ``scan_en``. The clock tree stage now
removes that case analysis before repair, which also lets hold repair see
the chain links. The enable tree then took 261 buffers.
