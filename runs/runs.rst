Runs
====

Each row is one run of the flow on the full-size design (OQ_DEPTH 52). Slack
is at ss_100C_1v60 in ``func`` unless noted, hold at ff_n40C_1v95. Figures
on paths into the SRAM macros rest on their typical-only timing views, so
they are estimates. Other records: :doc:`placement_closure`,
:doc:`clock_tree`, :doc:`bench`.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cell area (mm2)
     - Record
   * - trial-place
     - placement
     - -1.128
     - -56.985
     - +0.003
     - not routed
     - not routed
     - 1.169
     - :doc:`trial_place`
   * - trial-route
     - detailed route, GDS
     - -2.580 (sign-off)
     - -1412 (flow)
     - +0.067 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.344
     - :doc:`trial_route`
