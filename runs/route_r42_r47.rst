Runs r42 to r47: refitted wire values and far-load buffers
==========================================================

Run r41 left two checks open that release 1.1 had passed: sign-off's slew
limit, with 8 pins over 0.75 ns at ss_100C_1v60, and the RC correlation of
the wire values before routing, whose capacitance read 5.4 to 10.1 % high
on every layer. These runs refit the wire values and try to buffer the
pins that sign-off reads over the limit. Neither is kept. The refit meets
the RC correlation on run r47 but costs cell area and leaves one antenna
fault that CI's route gate fails, and no form of the far-load buffers
routed clean with setup met. The flow at commit 8778748 is run r41's, and
the RC correlation and the slew limit stay open.

Refitted wire values
--------------------

On run r41 the least-squares fit of ``scripts/check_rc.py`` read close to
the values in use while every layer's median read high. The ratio of a
net rises with its vias per micron (0.77 below 0.02 vias per um, 1.12
above 0.08), so the mean and the median of that spread part. The fit now
brings each layer's median to 1 (commit 2e35c67): met1 216.9, met2 179.9,
met3 226.2 and met4 209.3 aF/um, in place of 205.0, 173.1, 201.8 and
194.9. With these values every layer's median on run r41 reads 1.000.

The larger values read every stage before routing as slower and more
loaded. Run r42 took them from an empty build folder, and run r47 (commit
7053646, the refit without the far-load buffers) is the same up to the
routed limit repair.

.. list-table:: Stages before and after the refit, ``func`` at ss_100C_1v60
   :header-rows: 1

   * - Point
     - Run r41
     - Run r42
   * - Clock tree: pad buffers added
     - 1,513 and 22
     - 1,803 and 32
   * - Clock tree: latest register, on estimates
     - 3.986 ns
     - 4.257 ns
   * - Clock tree: cells, cell area
     - 120,469, 1,314,950 um2
     - 123,717, 1,340,098 um2
   * - Global routes before their repair
     - -1.718 ns
     - -2.604 ns
   * - Global routes after their repair
     - -1.230 ns, 1,371,633 um2
     - -2.017 ns, 1,417,672 um2
   * - Routed, before the limit repair
     - -1.759 ns
     - -1.010 ns
   * - After the routed limit repair
     - -0.908 ns, 1,380,310 um2
     - -0.829 ns, 1,426,788 um2

The global routes now read closer to the routed layout (-2.017 against
-1.010 ns, where run r41 read -1.230 against -1.759 ns), and their repair
adds 46,039 um2 more than on run r41. The clock nets are routed at double
spacing, and on run r41 those that run mostly on met3 read 0.866 of the
fitted met3 value, so the tree stage's estimate of the clock wires is
about 13 % high. The routed stage balances the taps on extracted wires.

Far-load buffers
----------------

On run r41 sign-off read the 8 pins at 0.756 to 0.805 ns, where the flow's
final extraction read 0.68 to 0.73 ns. All 8 are the far loads of nets of
1.2 to 2.2 mm, whose drivers were already ``buf_12``, ``inv_12`` or
``buf_6``, and 7 of the 8 nets exist before the routed limit repair. Of
the flow's pins over 85 % of the limit on run r41's final layout, those on
nets of 1 mm and more (33 pins on 19 nets) include all 8. The step tried
gives such loads a ``buf_8`` near halfway to their driver. Each try redid
the routed stage on run r41's build (runs r43 to r46).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Form of the step
     - Result
   * - r43
     - 49ab1f2, 42f3e93
     - After the last routed repair, halfway along the straight way
     - First with an extraction of its own, which refused the layout,
       since the route of the test-control tree sizing had left a short.
       Then with the sizing's parasitics: 20 loads behind 18 buffers, 142
       cells moved, 375 nets routed again. The last route left 25 markers
       and 24 antenna faults, at tag bank 2's north-west corner, where the
       halfway points of four buffers lay inside the macro and were
       legalized onto its edge
   * - r44
     - 0f37c1a
     - Halfway along the shorter way round the first macro in the way,
       outside every macro and 70 um from their corners
     - 18 buffers, 89 cells moved, 246 nets routed again. 3 markers at
       the same corner, 23 antenna faults, on nets of the moved cells
   * - r45
     - d95a59d
     - As r44, and only the new buffers and sized drivers move
     - 17 buffers, one load without a free point, 33 cells placed, 77
       nets routed again, 1 marker left. The SRAM input buffers that
       follow moved 146 cells, and the last route left 1 marker (a met2
       short at 454.6, 1230.2 um) and 14 antenna faults
   * - r46
     - e4c740b
     - As r45, before the last routed repair
     - 134 loads behind 107 buffers. The last repair reached -0.054 ns in
       its second round and no further in 34 rounds, where run r41's
       reached +0.115 ns. Stopped

Run r42, with the refitted values and the form of run r46, found 137 loads
and placed 106 buffers. It was stopped in the first round of its last
repair, after run r46's result, and commit 7053646 took the step out. A
form that works would have to place the buffers inside the repair, which
legalizes, routes and mends antennas round by round, or repair on the
sign-off's own extraction. Neither was tried.

Run r47: the refit alone
------------------------

Run r47 is commit 7053646 (the refitted values, the routed stage as on run
r41) from a fresh clone with an empty build folder, ``make final views``,
then ``make check-rc`` and a whole sign-off into a folder of its own
(without ``--record``, since the flow was taken back before it ended).

.. code-block:: text

   tree: taps reach their registers from 2.267 to 4.196 ns, 1803 pad buffers added toward 4.196 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -2.604 ns TNS -1171.419 ns
   timing: 6_1_grt func_slow setup worst slack -2.017 ns TNS -56.704 ns
   clock_balance: taps reach their registers from 3.672 to 4.564 ns on extracted wires, pads of 0.173 ns; 2 pads added and 357 taken out toward 3.888 ns
   clock_balance: taps reach their registers from 3.586 to 3.915 ns after balancing
   eco: 885 loads of long nets behind 569 halfway buffers for the slew margin, 1071 cells placed or moved, 2194 nets to route again
   eco: 8 drivers of the test controls' trees sized up, 1 over 85 % of the limit left, 7 cells moved, 27 nets to route again
   eco: 30 SRAM inputs given a buffer of their own against the met3 antenna ratio, 33 cells placed or moved, 69 nets to route again
   route: 0 router markers, 1 antenna violations
   timing: 6_final func_slow setup worst slack 0.061 ns TNS 0.000 ns, hold worst slack 0.289 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.127 ns TNS 0.000 ns, hold worst slack 0.057 ns TNS 0.000 ns
   size: 6_final 131059 cells, 1427553 um2 of cells, utilization 62.16% (cells, taps and macros over the core)

``make check-rc`` passes on run r47: C ratios 1.011 (met1), 1.015 (met2),
1.021 (met3) and 1.037 (met4), 1.034 over all 25,866 long nets, R within
0.3 %. The tree stage's estimate of the clock wires is high, so the
routed balance took 357 pads out again. The one antenna fault is on net
``_003375_`` (met3 side-area ratio 790 against 400 at the input of
``remap415120``), which every antenna repair of the routed stage reported
that it could not mend. The cell area is 43,337 um2 over run r41's.

Sign-off of run r47, ``signoff run signoff/autoharp_sbc.toml`` into a
folder of its own:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 213 s
           fail nets: 1 nets break an antenna rule: _003375_ on met3 at remap460248/B (ratio 790.29, at most 400.00)
   OPEN  electrical   11 of 19 items passed, 517 s
           fail slew/func/ss_100C_1v60: 217 pins over; worst long_slew608432/A 3.879 ns (at most 0.75), antbuf607885/A 3.112 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst rebuffer391523/Y 703.6 fF (at most 501.7), rebuffer406263/Y 644.2 fF (at most 501.7)
   PASS  slack        42 of 42 items passed, 523 s
   PASS  clocks       16 of 16 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 2722 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 1.4276e+06 (at most 1.3e+06)
   FAIL  record       17 of 19 items passed, 0 s
   SIGNOFF FAIL autoharp_sbc (not signed off): 26 passed; failed: antenna, record; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults

Setup +0.113 ns, hold +0.004 ns, workload power 197.96 mW (estimate), wire
10.25 m against run r41's 9.99 m. The flow's own final report already read
200 pins over the slew limit, and its routed repair ended with about 30
pins past the library's limits that it could not mend. The worst are nets
of 2.9 to 3.5 mm driven into or out of the 60 um channel between tag banks
3 and 6, where halfway and antenna buffers were legalized (the input net of
``long_slew608432`` runs 3.5 mm from an ``inv_12``). Run r41 has no such
net. So the refit, beyond its area, moves the layout to one that routes
worse, and it is not kept until the channels between the tag banks are kept
free of these buffers.
