Placement closure
=================

These runs took the RTL with the fixes of the trial placement through
synthesis and placement alone (``make place`` into their own folders), to
bring the placed func slack at ss_100C_1v60 within about 5 % of the period.
Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized cells
     - func WNS (ns)
     - func TNS (ns)
   * - r2
     - line-buffer inputs registered, WBQ probe registered, registered W outputs
     - 73,876
     - -1.277
     - -172.5
   * - r3
     - memory B events registered inside the WBQ
     - 74,657
     - -1.436
     - -415.4
   * - s0 (not kept)
     - line compare moved from S1 into S0 with bypasses
     - 75,230
     - -2.153
     - -586
   * - r4
     - r3 with a setup repair after placement
     - 74,657
     - +1.010
     - 0

In r2 the worst paths ran from the memory port's B event into the WBQ
entries and through its free-entry pick into the data phase's write jobs::

    -1.28  u_memory_port.mwr_b_valid -> u_writeback_queue.entry_joins[71]
    -1.07  u_memory_port.mwr_b_index[6] -> u_data_phase.g_core[3].g_job[2].entry[8]

Registering the B event in the WBQ removed them, and r3 then showed the S1
conflict check itself, the first named risk of the specification::

    -1.44  u_request_phase.s1_line_q[5] -> u_writeback_queue.entry_joins[98]
    -1.28  u_data_phase.swb_line[18] -> u_memory_port.probe_clear

Moving the compare into S0 was proved exact against the old queues on
random traffic (320,000 cycles, no mismatch) but made placement worse: the
line still has to reach 104 comparators spread over the die, and the slot
owner's decode now sits in front of it. It was not kept. The path has only
wire and buffering left to win, so the placement stage now repairs setup to
zero with ideal clocks after its slew and load repair (r4). That met with
1.01 ns to spare, and the clock-tree stage of r4 met at +0.012 ns on
placement estimates.

The shift mode showed -2.87 ns after placement in r4: recovery paths from
the reset ports through the test-mode bypass, whose net is only buffered by
the clock-tree stage's planned reset tree. After that stage it met
(+0.78 ns).
