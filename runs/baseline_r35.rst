Baseline of run r35
===================

Run r35 is the release run of release 1.1 (:doc:`release_r35`). Its layout
has 20,922 registers, 706 clock gates from the RTL, 12 SRAM macros and
31,979 repair buffers, and it loses 2.5 ns of setup slack at the global-route
stage before the routed repair wins it back. This record measures those
four things on run r35's build as it stands, before any change. Nothing was
rebuilt or rerun. ``build/`` below is run r35's build folder, and every
figure is run r35's.

Clock gating
------------

Each register was traced from its clock pin in the synthesized netlist back
through repeaters to a clock gate or to a clock port. Of the 20,922
registers, 18,089 are behind one of the 706 clock gates of the RTL and 2,833
take the clock directly (2,738 on ``clk_bus``, 95 on ``clk_mem``). In the
final DEF, 2,832 of those 2,833 are behind the 704 stand-in buffers. The
remaining one is the release flop of the ``clk_bus`` reset synchronizer,
which the routed stage moved to a leaf net (:doc:`release_r35`). The
column "with enable" counts direct registers that have an enable in the
RTL, by the register type in their netlist name (``$_DFFE_``) or by an
enable flop cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Direct
     - Direct, with enable
   * - ``g_bank[0..7].u_tag_bank``
     - 1,568
     - 1,528
     - 40
     - 16
   * - ``g_core[0..3].u_core_port``
     - 2,844
     - 2,680
     - 164
     - 76
   * - ``g_pair[0..1].u_lockstep_compare``
     - 76
     - 0
     - 76
     - 2
   * - ``u_config_decoder``
     - 281
     - 259
     - 22
     - 6
   * - ``u_data_phase``
     - 2,363
     - 2,097
     - 266
     - 126
   * - ``u_memory_port``
     - 2,441
     - 2,225
     - 216
     - 49
   * - ``u_ordering_queue``
     - 5,285
     - 3,919
     - 1,366
     - 664
   * - ``u_request_phase``
     - 186
     - 182
     - 4
     - 0
   * - ``u_reset_sync_bus``, ``u_reset_sync_mem``
     - 4
     - 0
     - 4
     - 0
   * - ``u_snoop_combine``
     - 1,558
     - 1,503
     - 55
     - 32
   * - ``u_writeback_queue``
     - 4,316
     - 3,696
     - 620
     - 210
   * - All
     - 20,922
     - 18,089
     - 2,833
     - 1,181

Gate groups join the gates of one RTL name across instances. Duty is that of
the gate's GATE pin on the workload. GCLK pulses per cycle is the GCLK toggle
density over the CLK toggle density, so a gate that opens in every cycle
reads 1 (GCLK toggles per cycle are twice this figure). The figures are
those of the original gate (``u_cell``). The layout's 4,609 copies
(``u_cell_copyN``) have the same GATE duty as their original, to the sixth
decimal.

.. code-block:: text

   gate group                                                 gates registers         GATE duty GCLK pulses/cycle
   g_bank[*].u_tag_bank.u_gate_init.u_cell                        8        64     0.0498-0.0498     0.0499-0.0499
   g_bank[*].u_tag_bank.u_gate_inject.u_cell                      8       216     0.0000-0.0000     0.0000-0.0000
   g_bank[*].u_tag_bank.u_gate_last.u_cell                        8       232     0.0251-0.0287     0.0251-0.0287
   g_bank[*].u_tag_bank.u_gate_result.u_cell                      8       192     0.2153-0.2153     0.2153-0.2153
   g_bank[*].u_tag_bank.u_gate_s2.u_cell                          8       216     0.2153-0.2153     0.2153-0.2153
   g_bank[*].u_tag_bank.u_gate_s3.u_cell                          8       608     0.2153-0.2153     0.2153-0.2153
   g_core[*].u_core_port.g_ac[*].u_gate_store.u_cell             28       952     0.0000-0.0000     0.0000-0.0000
   g_core[*].u_core_port.g_b[*].u_gate_b.u_cell                  16        96     0.0000-0.0269     0.0000-0.0269
   g_core[*].u_core_port.g_read[*].u_gate_read.u_cell             8       328     0.0135-0.0135     0.0135-0.0135
   g_core[*].u_core_port.u_gate_ac_head.u_cell                    4       136     0.0000-0.0000     0.0000-0.0000
   g_core[*].u_core_port.u_gate_cd_beat.u_cell                    4       260     0.0000-0.0000     0.0000-0.0000
   g_core[*].u_core_port.u_gate_head.u_cell                       4       164     0.0865-0.0865     0.0865-0.0865
   g_core[*].u_core_port.u_gate_r.u_cell                          4       288     0.1076-0.1076     0.1076-0.1076
   g_core[*].u_core_port.u_gate_w_beat.u_cell                     4       292     0.1076-0.1076     0.1076-0.1076
   g_core[*].u_core_port.u_gate_write.u_cell                      4       164     0.0269-0.0269     0.0269-0.0269
   u_config_decoder.u_gate_active.u_cell                          1        66            0.0154            0.0154
   u_config_decoder.u_gate_inject_mask.u_cell                     1        27            0.0000            0.0000
   u_config_decoder.u_gate_shadow.u_cell                          1        66            0.0000            0.0000
   u_config_decoder.u_gate_stage_first.u_cell                     1        98            0.0000            0.0000
   u_config_decoder.u_gate_stage_second.u_cell                    1         2            0.0000            0.0000
   u_data_phase.g_core[*].g_job[*].u_gate_job.u_cell             16       224     0.0066-0.0068     0.0066-0.0068
   u_data_phase.g_core[*].g_rack[*].u_gate_rack.u_cell           16       112     0.0066-0.0068     0.0066-0.0068
   u_data_phase.g_core[*].g_snoop[*].u_gate_snoop.u_cell         32      1152     0.0000-0.0000     0.0000-0.0000
   u_data_phase.g_core[*].u_gate_strobe.u_cell                    4        96     0.0807-0.0807     0.0807-0.0807
   u_data_phase.g_core[*].u_gate_swb.u_cell                       4        28     0.0000-0.0000     0.0000-0.0000
   u_data_phase.u_fill_buffer.u_gate_read.u_cell                  1         9            0.4305            0.4305
   u_data_phase.u_fill_buffer.u_gate_write.u_cell                 1        81            0.4305            0.4305
   u_data_phase.u_gate_fill_capture.u_cell                        1        64            0.4305            0.4305
   u_data_phase.u_gate_fill_stage.u_cell                          1        73            0.4305            0.4305
   u_data_phase.u_gate_r_hold.u_cell                              1        19            0.1076            0.1076
   u_data_phase.u_gate_stage.u_cell                               1        85            0.4305            0.4305
   u_data_phase.u_gate_wbr.u_cell                                 1        64            0.4305            0.4305
   u_data_phase.u_writeback_buffer.u_gate_read.u_cell             1         9            0.4305            0.4305
   u_data_phase.u_writeback_buffer.u_gate_write.u_cell            1        81            0.4305            0.4305
   u_memory_port.g_beat_group[*].u_group_gate.u_cell             14       168     0.0048-0.0593     0.0048-0.0594
   u_memory_port.g_slot[*].u_slot_gate.u_cell                     4       288     0.1076-0.1076     0.1076-0.1076
   u_memory_port.u_ar_fifo.g_row[*].u_row_gate.u_cell             4       136     0.0269-0.0269     0.0269-0.0269
   u_memory_port.u_ar_gate.u_cell                                 1        34            0.1076            0.1076
   u_memory_port.u_aw_fifo.g_row[*].u_row_gate.u_cell             4       136     0.0269-0.0269     0.0269-0.0269
   u_memory_port.u_aw_gate.u_cell                                 1        34            0.1076            0.1076
   u_memory_port.u_b_fifo.g_row[*].u_row_gate.u_cell              4        32     0.0269-0.0269     0.0269-0.0269
   u_memory_port.u_capture_gate.u_cell                            1        72            0.4305            0.4305
   u_memory_port.u_line_gate.u_cell                               1        66            0.1076            0.1076
   u_memory_port.u_out_gate.u_cell                                1        73            0.4305            0.4306
   u_memory_port.u_r_fifo.g_row[*].u_row_gate.u_cell              8       576     0.0538-0.0538     0.0538-0.0538
   u_memory_port.u_stage_gate.u_cell                              1        34            0.1076            0.1076
   u_memory_port.u_w_fifo.g_row[*].u_row_gate.u_cell              8       576     0.0538-0.0538     0.0538-0.0538
   u_ordering_queue.g_age[*].g_gate.u_age_gate.u_cell            54      1540     0.1076-0.1076     0.1076-0.1076
   u_ordering_queue.g_entry[*].u_attr_gate.u_cell                56       448     0.0000-0.0034     0.0000-0.0034
   u_ordering_queue.g_entry[*].u_line_gate.u_cell                56      1512     0.0000-0.0034     0.0000-0.0034
   u_ordering_queue.g_entry[*].u_next_gate.u_cell                56       392     0.0000-0.0000     0.0000-0.0000
   u_ordering_queue.u_mrd_gate.u_cell                             1        27            0.8924            0.8924
   u_request_phase.u_s1_gate.u_cell                               1        44            0.2153            0.2153
   u_request_phase.u_s2_gate.u_cell                               1        46            0.2153            0.2153
   u_request_phase.u_s3_gate.u_cell                               1        46            0.2153            0.2153
   u_request_phase.u_s4_gate.u_cell                               1        46            0.2153            0.2153
   u_snoop_combine.g_bank[*].u_gate_count.u_cell                  8        72     0.0251-0.0287     0.0251-0.0287
   u_snoop_combine.g_bank[*].u_gate_word.u_cell                   8       168     0.0251-0.0287     0.0251-0.0287
   u_snoop_combine.g_core[*].g_entry[*].u_gate_entry.u_cell      32      1216     0.0000-0.0000     0.0000-0.0000
   u_snoop_combine.u_gate_s5.u_cell                               1        47            0.2153            0.2153
   u_writeback_queue.g_entry[*].u_line_gate.u_cell               56      1512     0.0002-0.0111     0.0002-0.0111
   u_writeback_queue.g_entry[*].u_next_gate.u_cell               56       392     0.0000-0.0000     0.0000-0.0000
   u_writeback_queue.g_entry[*].u_strb_gate.u_cell               56      1792     0.0004-0.0222     0.0004-0.0222

Weighted by their registers, the gates pass 974.8 register clock pulses per
cycle on the workload, 5.4 % of the 18,089 gated registers. The 2,833 direct
registers take 2,833 pulses in every cycle, which is 2.9 times as many as all
gated registers together. Of the direct registers, 1,181 have an RTL enable
and could go behind a gate, 664 of them in the ordering queue. Many gates
never open on this workload. Among them are the snoop-data entries of the
data phase and the snoop combiner (2,368 registers), the ACE snoop stores of
the core ports (952), error injection and the next pointers of both queues.
Their figures say nothing about a snoop-heavy workload.

SRAM ports
----------

A port is selected in the cycles in which its ``csb`` is low, taken here as
1 minus the duty of ``csb0`` or ``csb1`` on the workload. The SRAM Liberty
charges its clock-pin energy on every rise and fall of ``clk0`` and
``clk1`` (9.589 pJ per edge on the 256x32 macro, 13.808 pJ on the 512x32),
and the same energy whether ``csb`` is high or low. At 100 MHz each port
thus costs 1.918 mW on a tag bank and 2.762 mW on a line-buffer macro,
whatever its traffic. The column "idle" is the part charged in cycles in
which the port is not selected. The SRAM Liberty is typical only
(tt, 1.8 V, 25 C), so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro (``.u_macro`` of each)
     - clk0 selected
     - clk1 selected
     - Clock charge (mW)
     - Idle (mW)
     - Report (mW)
   * - ``g_bank[0].u_tag_bank.u_sram``
     - 0.0785
     - 0.2153
     - 3.836
     - 3.272
     - 3.836
   * - ``g_bank[1].u_tag_bank.u_sram``
     - 0.0749
     - 0.2153
     - 3.836
     - 3.279
     - 3.836
   * - ``g_bank[2].u_tag_bank.u_sram``
     - 0.0785
     - 0.2153
     - 3.836
     - 3.272
     - 3.836
   * - ``g_bank[3].u_tag_bank.u_sram``
     - 0.0749
     - 0.2153
     - 3.836
     - 3.279
     - 3.836
   * - ``g_bank[4].u_tag_bank.u_sram``
     - 0.0785
     - 0.2153
     - 3.836
     - 3.272
     - 3.836
   * - ``g_bank[5].u_tag_bank.u_sram``
     - 0.0749
     - 0.2153
     - 3.836
     - 3.279
     - 3.836
   * - ``g_bank[6].u_tag_bank.u_sram``
     - 0.0785
     - 0.2153
     - 3.836
     - 3.272
     - 3.836
   * - ``g_bank[7].u_tag_bank.u_sram``
     - 0.0749
     - 0.2153
     - 3.836
     - 3.279
     - 3.836
   * - ``u_data_phase.u_fill_buffer.u_sram_lo``
     - 0.4305
     - 0.4305
     - 5.523
     - 3.146
     - 5.523
   * - ``u_data_phase.u_fill_buffer.u_sram_hi``
     - 0.4305
     - 0.4305
     - 5.523
     - 3.146
     - 5.523
   * - ``u_data_phase.u_writeback_buffer.u_sram_lo``
     - 0.4305
     - 0.4305
     - 5.523
     - 3.146
     - 5.523
   * - ``u_data_phase.u_writeback_buffer.u_sram_hi``
     - 0.4305
     - 0.4305
     - 5.523
     - 3.146
     - 5.523
   * - All 12
     - 
     - 
     - 52.78
     - 38.79
     - 52.78

The clock-pin charge equals the macros' whole internal power in the
sign-off's report of each instance (52.78 mW), so the Liberty charges
nothing else, and 38.79 mW of it (73 %) falls in cycles in which the port
does nothing. The sign-off adds the specification's stated power of each
macro (84.0 mW in all) on top of this (:doc:`release_r35`).

Repair buffers
--------------

Each repair buffer of the final DEF was traced to the first stage DEF that
holds it, and its cause was read from its name. The electrical repair names
a buffer by the limit that it repairs (``load_slew``, ``max_cap``), and it
repairs slew against the limit less the 30 % margin of every repair. The
setup repair names its buffers ``rebuffer``. The repair inside the
timing-driven placement names its buffers ``rebuffer`` too, but they come
before the port buffers in the running number, so they can be told apart.
The buffers named ``wire`` were placed by the routed repair before SRAM
inputs whose nets could be upset by switching neighbours. Every one of them
reaches an SRAM pin, and the log of that stage counts 122 such pins. The
table gives the buffers that are left in the final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slew
     - Capacitance
     - Setup
     - Fan-out
     - Long wires
     - SRAM pins
     - Hold
     - Not split
     - Total
   * - Placement
     - 1,812
     - 62
     - 3,827
     - 0
     - 0
     - 0
     - 0
     - 20,154
     - 25,855
   * - Clock tree
     - 838
     - 1
     - 4,712
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5,551
   * - Global route
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Routed repair
     - 216
     - 0
     - 235
     - 0
     - 0
     - 122
     - 0
     - 0
     - 573
   * - All
     - 2,866
     - 63
     - 8,774
     - 0
     - 0
     - 122
     - 0
     - 20,154
     - 31,979

The stage logs count what each repair did, including what later steps took
out again (``tools/repair_log.py``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slew violations
     - Capacitance violations
     - Electrical repair buffers
     - Setup repair buffers in / out
     - Cells resized for setup
     - Hold cells
   * - Placement
     - 4,871
     - 556
     - 3,396
     - 10,305 / 10,752
     - 51,823
     - 0
   * - Clock tree
     - 829
     - 358
     - 1,094
     - 5,962 / 5,348
     - 40,207
     - 895
   * - Global route
     - not run
     - not run
     - not run
     - 0 / 0
     - 14,289
     - 1,917
   * - Routed repair
     - 277
     - 8
     - 213, and 122 at SRAM pins
     - 501 in, 235 kept
     - 702
     - 3

No stage reports a fan-out or long-wire violation, and no buffer carries a
fan-out or long-wire name. Long nets are buffered halfway by the flow's own
step instead (894 long-net slew buffers, a class of their own). Hold
repair uses hold cells, which are also a class of their own (2,815), so the
hold column is empty. The global-route stage only resized cells and added
hold cells. Its repair DEF is not kept, so its row rests on the log.

The cause of 20,154 buffers (63 % of the class) is not split. They come
from the repair inside the timing-driven placement, which works for the
clock period and for the slew, load and fan-out limits at once. Its log
gives only the area that it added (25.25 % of the cell area in the first
placement, -1.41 % in the one after scan stitching), and every buffer has
the same name. Where one buffer of the electrical repair served both slew
and capacitance, its name gives only one of the two.

Setup loss at the global-route stage
------------------------------------

From the clock-tree stage to the global route, the netlist does not change
(125,513 cells, 1,360,172 um2 in both), but the wire parasitics do. The
clock-tree stage times on placement estimates, and the global-route stage
on its global routes. Worst setup in ``func`` at ss_100C_1v60 went from
+0.521 ns to -1.474 ns, TNS from 0 to -562.9 ns, with 2,130 failing
endpoints. The stage's limit report went from no pin to 456 pins over the
0.75 ns slew limit (worst 2.11 ns). After the repair of the stage, the worst
slack was -1.992 ns (TNS -582.0 ns).

``scripts/stage_paths.py`` sets the three setup reports side by side,
excerpt:

.. code-block:: text

   6_1_grt_before_repair: worst paths of clk_bus
    slack launch capture  data stages long in long max pF  start -> end
    -1.47   4.19    3.70 10.03     37    9    4.07   0.37  u_request_phase.s1_line_q[10]$_DFF_P_ -> u_writeback_queue.write_room_q$_DFF_PP0_
    -1.45   4.19    3.74 10.05     33    9    4.07   0.37  u_request_phase.s1_line_q[10]$_DFF_P_ -> u_writeback_queue.used_q[6]$_DFF_PP0_
    -1.39   4.19    3.70  9.97     39    9    4.07   0.37  u_request_phase.s1_line_q[10]$_DFF_P_ -> u_writeback_queue.room_q$_DFF_PP0_
    -1.29   4.51    3.98 10.18     23   13    6.10   0.27  g_core[1].u_core_port.cd_beat_valid$_DFF_PP0_ -> u_data_phase.fill_stage_data[61]$_DFF_P_
    -1.22   4.19    3.51  9.77     33   10    4.44   0.37  u_request_phase.s1_line_q[10]$_DFF_P_ -> u_writeback_queue.g_entry[22].u_next_gate.u_cell

   5_cts -> 6_1_grt_before_repair: 12 stages of clk_bus paths in both reports
     with the same cell: 12, delay 2.30 -> 2.61 ns, load 0.46 -> 0.66 pF
     rebuffer26469/Y                              inv_12                  0.19> 0.33  0.32> 0.55  0.27> 0.39
     endpoint u_writeback_queue.room_q$_DFF_PP0_: slack 0.78 -> -1.39 ns, capture clock 3.71 -> 3.70 ns, start u_ordering_queue.wait_index_q[20]$_DFFE_PP0P_ -> u_request_phase.s1_line_q[10]$_DFF_P_
     endpoint u_writeback_queue.write_room_q$_DFF_PP0_: slack 0.75 -> -1.47 ns, capture clock 3.71 -> 3.70 ns, start u_writeback_queue.pointer_q[2]$_DFFE_PP0P_ -> u_request_phase.s1_line_q[10]$_DFF_P_

   6_1_grt_before_repair -> 6_1_grt: 44 stages of clk_bus paths in both reports
     remap104508/Y                                inv_4>inv_8             0.14> 0.60  0.61> 1.36  0.54> 1.05
     endpoint u_writeback_queue.g_entry[22].u_next_gate.u_cell: slack -1.22 -> -1.99 ns, capture clock 3.51 -> 3.53 ns, start u_request_phase.s1_line_q[10]$_DFF_P_ -> u_request_phase.s1_line_q[10]$_DFF_P_

Nine of the ten worst ``clk_bus`` paths start at bit 10 of the request
phase's line address (``u_request_phase.s1_line_q[10]``) and end in the
writeback queue's room and use counters (``write_room_q``, ``room_q``,
``used_q[2..7]``) and in the next-pointer gate of entry 22. That is the
conflict check of the request phase, which the specification lists as a
known risk. The tenth runs from ``g_core[1].u_core_port.cd_beat_valid`` to
the fill stage of the data phase. Each of the nine has 9 stages that drive
0.1 pF or more, which take 4.07 ns of its 10.0 ns of data delay. The first
six are inverters of drive 8 and 12 on loads of 0.12 to 0.37 pF. In the
DEF they carry the address bit from the flop at x = 883 um east to
x = 2,568 um and back to x = 2,031 um, and the counters sit at about
(1,875, 1,308) um.

At the clock-tree stage the worst path to ``write_room_q`` had +0.75 ns and
the worst to ``room_q`` +0.78 ns, so the paths from ``s1_line_q[10]`` had at
least that. Their capture clocks are unchanged (3.71 to 3.70 ns). The loss
of at least 2.2 ns on these endpoints therefore lies in the data path and
the launch clock. The clock-tree report does not list ``s1_line_q[10]``, so
its launch latency there is not known (4.19 ns at the global route). The
reports list output pins only, so a wire's delay is counted in the stage
that it feeds, and wire and cell delay can be told apart only through load
and slew. On the 12 stages that both reports list, no cell changed, the
loads grew from 0.46 to 0.66 pF and the delays from 2.30 to 2.61 ns. The
largest steps are on long nets: ``rebuffer26469`` drives 0.33 pF instead of
0.19 pF, its slew rose from 0.32 to 0.55 ns, and the ``nand2_8`` that it
feeds from 0.26 to 0.41 ns. As far as the reports show, the cause is that
the global routes put more capacitance on the long nets of this fan-out
than the placement estimate did, with the same cells and the same capture
clocks. The reports do not show how much of that comes from detours and
how much from the per-unit wire values.

The repair at the global-route stage then sized 14,289 cells and inserted
no buffer, and its own last figure was -1.141 ns. The stage read -1.992 ns
after the hold cells, the antenna repair, the diodes beside the SRAM inputs
and the incremental route that followed. The new worst path ends at the next-pointer gate of entry 22
(-1.22 to -1.99 ns). On it, the net from ``remap104508`` (sized from
``inv_4`` to ``inv_8``) to ``rebuffer99070`` (``inv_4`` to ``inv_12``) went
from 0.14 to 0.60 pF and 0.61 to 1.36 ns of slew, with a fan-out of one
before and after. Both cells sit at the same place in the clock-tree and
final DEFs, 304 um apart. The added load is
therefore wire, from this net's new global route. The other failing
endpoints of the fan-out moved by -0.10 to +0.06 ns, so the repair gained
nothing on them. The routed repair closes these paths
(+0.029 ns after it, +0.017 ns in the final timing).

Commands
--------

Every script takes its inputs as arguments and fails on a missing input or
a line that it cannot read.

.. code-block:: text

   python3 scripts/clock_gating_report.py --netlist build/synth/autoharp_sbc.v \
       --activity build/signoff/autoharp_sbc/activity/activity.tcl --def build/flow/6_final.def
   python3 scripts/sram_activity.py --activity build/signoff/autoharp_sbc/activity/activity.tcl \
       --power build/signoff/autoharp_sbc/power/instances.tsv \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                 $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   python3 scripts/repair_buffers.py --place build/flow/4_place.def --cts build/flow/5_cts.def \
       --final build/flow/6_final.def
   python3 tools/repair_log.py build/flow/4_place.log build/flow/5_cts.log build/flow/6_route.log build/flow/6_eco.log
   python3 scripts/stage_paths.py build/flow/5_cts_func_slow_setup.rpt \
       build/flow/6_1_grt_before_repair_func_slow_setup.rpt build/flow/6_1_grt_func_slow_setup.rpt \
       --electrical build/flow/5_cts_electrical.rpt build/flow/6_1_grt_before_repair_electrical.rpt \
       build/flow/6_1_grt_electrical.rpt

Not measured
------------

- Enable duty on any workload but the sustained one of the testbench, which
  is the only one with recorded activity.
- Selection is the time that ``csb`` is low, not a count of clock edges at
  which it is low. The two agree only if ``csb`` changes once per cycle.
- SRAM power at other corners, for which the kit has no SRAM Liberty.
- A structural search for direct registers whose D is a mux of their own Q
  found none, since synthesis maps these enables into other gates. The
  enable count rests on the register type and enable flop cells alone.
- The cause of the 20,154 buffers of the placement's own repair, and which
  buffers served both slew and capacitance.
- The launch latency of ``s1_line_q[10]`` at the clock-tree stage, and the
  split of wire and cell delay on any stage.
- The global routes of the nets themselves. No DEF of the global-route stage
  is kept, so detours were not measured.
