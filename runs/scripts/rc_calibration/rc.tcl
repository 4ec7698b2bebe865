source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# fitted on top-rebuild-4's routed extraction (runs/scripts/rc_calibration/fit.py)
set_layer_rc -layer M2 -resistance 4.8506E-02 -capacitance 1.516E-01
set_layer_rc -layer M3 -resistance 3.3582E-02 -capacitance 1.607E-01
set_layer_rc -layer M4 -resistance 3.1535E-02 -capacitance 1.775E-01
set_layer_rc -layer M5 -resistance 2.0982E-02 -capacitance 1.708E-01
set_layer_rc -layer M6 -resistance 2.3026E-02 -capacitance 2.019E-01
set_layer_rc -layer M7 -resistance 1.4058E-02 -capacitance 1.682E-01
