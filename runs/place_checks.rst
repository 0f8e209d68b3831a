Placement stage checks
======================

The placement stage now stops on four kinds of fault before it writes
``3_place.odb``, so that ``make chan-place`` fails in CI on each of them.
Each check was run once on the partition with a bad input in an
experiment folder, with the rest of the flow unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Stage output
   * - unconstrained endpoint
     - the two output delays of the flag and row outputs removed
     - ``89 unconstrained endpoints, e.g. flag_amp[0]``
   * - name that matches nothing
     - an input delay on a port ``cfg_thresh_typo``
     - ``[WARNING STA-0366] port 'cfg_thresh_typo' not found.``, then
       ``1 names in .../func.sdc match nothing``
   * - illegal macro
     - line-buffer SRAM 1 moved 150 um down onto SRAM 0
     - ``macros u_linebuf.banks\[0\].u_sram.u_macro and
       u_linebuf.banks\[1\].u_sram.u_macro overlap``
   * - unconnected supply
     - ``VDDARRAY!`` of line-buffer SRAM 2 disconnected
     - ``1 supply pins are on no net``

The unconstrained-endpoint check leaves out the scan flops' ``SCD`` and
``SCE`` pins, which stay open from the floorplan's scan replacement until
the chains are stitched after placement. The scan stage's own check covers
them. It also leaves out registers whose clock pin the mode holds constant.
At the top these are the five divider flops and the test-mode synchronizer
on ``clk_test``, which the functional constraints hold low; the shift and
capture modes time them. The first top run stopped on them::

    Error: place.tcl, 74 6 unconstrained endpoints, e.g. u_clock_ctrl.shift_stage[0]$_SDFF_PN0_/D

Two first attempts at bad inputs passed, and are noted because they show
what the checks do not see. An SRAM moved by 50 um still lay clear of the
others and inside the core, which is legal, if not the floorplan's intent.
With every Metal5 strap of ``VDD`` deleted, ``check_power_grid`` still
reported all shapes on the net connected, although the SRAMs' Metal4
supply pins no longer reached the grid. The stage does not check that a
macro's supply pins touch the grid. Sign-off's grid check does.

The supply check also found a fault in the stage itself. Buffers inserted
by ``buffer_ports``, ``repair_design`` and ``repair_timing`` had their
supply pins on no net (2,166 pins in the partition's placed database),
since nothing ran ``global_connect`` after them. The stage now runs it
before the check, and the clock tree and routing stages do the same.
