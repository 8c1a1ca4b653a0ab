Trial placement
===============

The first full-size synthesis set the sizing parameter. The synthesis script
counted 73,164 cells at OQ_DEPTH 48, 78,794 at 52, 81,783 at 56 and 94,244
at 64, so OQ_DEPTH is 52, the depth nearest the planned 78,000. The
ordering and writeback queues make up most of the difference between
depths. The netlist of this run had 78,078 cells and 21,474 registers.

The floorplan stage set the core to 2992.76 x 2238.56 um (die 3013.00 x
2260.32 um), and the utilization after scan replacement and taps was
54.99 %. Placement, scan stitching by location (15 ``clk_bus`` chains of
1,357 or 1,358 flops and one ``clk_mem`` chain of 1,054) and design repair
gave 110,454 cells at 58.1 % utilization.

Timing at ss_100C_1v60 with ideal clocks, before any timing repair::

    mode func   setup_slack_ns -1.128   setup_tns_ns -56.985   hold_slack_ns 0.003
    mode shift  setup_slack_ns  6.356   setup_tns_ns   0.000   hold_slack_ns 0.003

The failing paths were in three groups::

    -1.13  u_data_phase.next_core[0] -> u_data_phase.u_fill_buffer.u_sram_hi.u_macro
    -0.87  g_core[1].u_core_port.cd_beat_valid -> u_data_phase.u_fill_buffer.u_sram_hi.u_macro
    -0.56  u_data_phase.swb_line[6] -> u_ordering_queue.entry_state[131]
    -0.55  u_memory_port.send_select[3] -> mem_wdata[48]

The fill buffer sits on the south edge, far from the decision logic, and its
typical-only views carry a 10 % derate, so the first two groups are fixed by
driving every macro input from a register. The third is a combinational loop
from the ordering queue through the memory port and the writeback queue's
probe back to the ordering queue, broken by registering the probe. The last
needs registered W outputs on the memory port. These changes are made in the
RTL, and the next placement shows their effect.

The sign-off command's early check (constraints and taps) passed on this
placed DEF. Nothing was routed in this run.

.. image:: place_trial.png
