Power of release 1.3 at the workload
====================================

The figures below come from the release 1.3 build (a clean checkout of
5bf2311), read before any change of release 1.4. Power is the sign-off
command's figure at the typical corner with the activity of the workload
run (partition: ``test=workload,seed=11``, SIGNOFF PASS with 27 checks;
top: ``test=workload``, SIGNOFF PASS with 29 checks). The top counts each
partition at the partition's own figure. ``flow/power_record.py`` splits
the sign-off command's instance table by unit and by cell class, and
``flow/clock_power.tcl`` walks the clock trees of the final databases with
the same parasitics and activity (its clock figure agrees with the sign-off
command's to 0.001 mW). ``make workload-record`` simulates the workload
run of each level's RTL and counts, for every register group, the clock
edges after which its value has changed, and the accesses of every SRAM.

The lines that release 1.4's changes cite are numbered.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - ``pcu_chan``
     - ``fenugreek_pcu``, own cells
   * - clock network
     - 10.625 mW
     - 28.062 mW
   * - registers
     - 8.656 mW
     - 15.410 mW
   * - combinational
     - 6.022 mW
     - 2.856 mW
   * - SRAMs
     - 17.713 mW
     - 8.570 mW
   * - total
     - 43.016 mW
     - 226.960 mW with 4 x 43.016 mW of partitions

By unit, the registers and SRAMs (cells that synthesis flattens have no
unit):

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - SRAMs
   * - partition
     - ``u_linebuf``
     - 3.047 mW
     - 17.713 mW
   * - partition
     - ``u_highpass``
     - 3.471 mW
     -
   * - partition
     - ``u_pixel_in``
     - 1.513 mW
     -
   * - partition
     - ``u_patch_port``
     - 0.625 mW
     -
   * - top
     - ``u_merge``
     - 4.607 mW
     - 0.674 mW
   * - top
     - ``u_pending``
     - 2.408 mW
     -
   * - top
     - ``u_patch_fifo``
     - 2.157 mW
     - 7.896 mW
   * - top
     - ``u_cut``
     - 1.763 mW
     -
   * - top
     - ``u_config_cdc``
     - 1.034 mW
     -
   * - top
     - ``u_capture_ctrl``
     - 0.783 mW
     -
   * - top
     - ``u_pipe0`` to ``u_pipe3``
     - 2.416 mW
     -

Numbered findings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Line
     - Finding
   * - M1
     - The partition's clock tree has 562 cells in 13 levels, 406 of them
       ``sg13g2_buf_16`` and 170 of them dummy loads, for 1,382 registers
       and four SRAM clock pins, so about three sinks a cell. The tree builder was given no buffer list and chose
       ``sg13g2_buf_16`` for root, trunk and leaves. Its cells take
       10.3 mW, of which 6.8 mW is the buffers' internal power. The worst
       clock-pin slew is 47.9 ps at typical, against a limit of 150 ps.
   * - M2
     - The top's clock tree is 36 levels deep (the group multiplexers and
       their delay chains) and again almost all ``sg13g2_buf_16``: its
       ``sg13g2_buf_16`` cells take 27.4 mW of the top's 28.1 mW of clock
       power. The worst clock-pin slew is 90.7 ps at typical.
   * - M3
     - Clock wires in the partition: 8.3 pF, of which 3.9 pF is coupling.
       At the workload that coupling costs about 0.63 mW.
   * - M4
     - The partition's registers load in most cycles. Of 1,386 flops,
       356 are idle on average. The largest idle groups are
       ``u_patch_port.row_data`` (64 bits, loads in 32% of cycles),
       ``u_linebuf.write_data_low`` and ``write_data_high`` (64 bits each,
       44% and 46%). The rest of the datapath loads in 83% to 94%.
   * - M5
     - The top's own registers idle most of the time. The largest groups:
       ``u_pending.entry_header`` (504 bits, 1.3% of cycles),
       ``u_merge.coverage`` (256 bits, 4.0%), ``u_cut.row_hold``
       (192 bits, 31%), ``u_config_cdc.pixel_config`` and ``config_held``
       (97 bits each, under 0.2%), ``u_merge.queue_entry`` (106 bits, 15%),
       ``u_config_cdc.status_held`` and ``ring_status`` (66 bits each, 1.8%
       and 8.1%), ``u_cut.header`` (63 bits, 1.3%) and each
       ``u_pipeN.cut_row_data`` (64 bits, 17%).
   * - M6
     - The partition's four line-buffer banks are selected in 19,680 of
       33,008 bank-cycles. The function needs 8,192 writes, 8,176 stream
       reads and 3,312 patch reads, 19,680 accesses. No bank is selected
       without a read or a write. The top's FIFO and merge tables are
       selected only with an access on each port.
   * - M7
     - 2,094 tie cells in the partition, one per tied pin (1,266 of them on
       the reset pins of registers without a reset). 3,607 at the top.
   * - M8
     - The partition's timing-repair buffers take 2.3 mW. Placement added
       947 buffers for 262 fanout and 76 slew misses (the kit's fanout
       limit of 8), the clock-tree stage 264 on 16 fanout misses of the
       scan enables, and routing 940 buffers on 607 nets: 574 of those nets
       were split only for length, by a ``-max_wire_length`` of 400 um that
       the resizer itself flags (RSZ-0065: below 1,471 um a length limit
       only adds delay).

Workload record excerpts
------------------------

Partition, ``make workload-record``::

    group                          domain  bits  edges  loads  load share  idle flops
    u_patch_port.row_data             clk    64   8252   2677      0.3244        43.2
    u_linebuf.write_data_low          clk    64   8252   3668      0.4445        35.6
    u_linebuf.write_data_high         clk    64   8252   3811      0.4618        34.4
    u_linebuf.read_data               clk   256   8252   7722      0.9358        16.4

    instance                   port  cycles  selected  reads  writes  selected idle
    u_linebuf.banks[0].u_sram     A    8252      4884   2836    2048              0

Top::

    group                                   domain  bits  edges  loads  load share  idle flops
    u_pending.entry_header            clk_group[1]   504   6953     90      0.0129       497.5
    u_merge.coverage                  clk_group[4]   256   6953    276      0.0397       245.8
    u_patch_fifo.buffer_data          clk_group[2]   256   6953   2970      0.4272       146.6
    u_cut.row_hold                    clk_group[3]   192   6953   2160      0.3107       132.4
    u_config_cdc.pixel_config         clk_group[4]    97   6953      3      0.0004        97.0

Clock tree of the partition, ``flow/clock_power.tcl`` on the final
database::

    level cells sinks_per_cell register_sinks masters
        9    64           4.05              8 sg13g2_buf_16:64
       10   251           5.82           1301 sg13g2_buf_16:242 sg13g2_inv_4:8 sg13g2_inv_8:1
       11   159           0.53             73 sg13g2_buf_16:24 sg13g2_buf_8:21 sg13g2_inv_1:37 ...
    register clock pins 1386: arrival min 0.635 mean 1.120 max 1.429 ns, worst slew 47.9 ps

The workload record reads registers from the RTL, so its flop counts
(1,386 and 9,063 with the partitions) differ by a few from the netlists'
(1,382 and 3,498 plus four partitions). The top's workload run takes no
seed. Glitches are not counted, as in the sign-off command's figure.
