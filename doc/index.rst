============
Autoharp-SBC
============

Autoharp-SBC is a snooping bus controller between four ACE cores and an
AXI4 memory port, built as one hard block on sky130hd at 100 MHz.

- `Specification <spec.html>`_, with the floorplan and clocking
- `Interface <interface.html>`_, the ports, registers and ordering outcomes
- `Integration notes <integration.html>`_ for the chip team
- `Hand-off views <views.html>`_, their checks and the timing abstract's accuracy
- `Stage margins <margins.html>`_ of the flow and their reasons
- `Design review <design_review.html>`_ and the tests that cover it
- `RC correlation <rc_correlation.html>`_ of the wire values before routing
- `Release notes <release_notes.html>`_ of each release
