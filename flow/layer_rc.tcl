# Per-layer wire values before routing
# Fitted to OpenRCX extraction of the routed trial layout with the kit's nominal rules (run
# trial-route, runs/rc_correlation.txt): the installed platform's values were 17 to 27 % low on
# met1, met2 and met4, which cost 2.5 ns of setup between the clock tree and global routing.
# met1 capacitance refitted to the routed layout of run r26 (205.0 aF/um, the fit of check_rc.py):
# its median read 1.054 extracted over estimated there with 198.9; the other layers read within 1.7 %.
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 2.050e-04 -resistance 1.215e-03
set_layer_rc -layer met2 -capacitance 1.731e-04 -resistance 1.215e-03
set_layer_rc -layer met3 -capacitance 2.018e-04 -resistance 1.673e-04
set_layer_rc -layer met4 -capacitance 1.949e-04 -resistance 1.680e-04
set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05

# Via resistances as the installed platform gives them
set_layer_rc -via mcon -resistance 9.249146e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.368786e-3
set_layer_rc -via via3 -resistance 0.376635e-3
set_layer_rc -via via4 -resistance 0.00580e-3

# Unrouted signals take the mean of the horizontal and vertical layers they mostly use
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layer met3
