# Layer resistance (kohm/um) and capacitance (fF/um) for the top's global-route estimates.
# Generated: fitted by runs/scripts/rc_calibration/fit.py over the 5,429 nets of 20 um
# or more of run top-rebuild-4's routed DEF and extraction, the vias folded into each layer's
# resistance. On the platform's values the tiles' clock pins read 47 to 59 ps early at the global
# route; with these, setup before repair read -48.1 ps against -48.2 ps routed (run grt-calibrated).
# The platform's table is read first, so M1 and the vias keep its values.
set_layer_rc -layer M2 -resistance 4.8506E-02 -capacitance 1.516E-01
set_layer_rc -layer M3 -resistance 3.3582E-02 -capacitance 1.607E-01
set_layer_rc -layer M4 -resistance 3.1535E-02 -capacitance 1.775E-01
set_layer_rc -layer M5 -resistance 2.0982E-02 -capacitance 1.708E-01
set_layer_rc -layer M6 -resistance 2.3026E-02 -capacitance 2.019E-01
set_layer_rc -layer M7 -resistance 1.4058E-02 -capacitance 1.682E-01
