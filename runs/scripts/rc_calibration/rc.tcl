source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/top/layer_rc.tcl
