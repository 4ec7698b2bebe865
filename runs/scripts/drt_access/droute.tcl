read_db $::env(ODB)
set_thread_count 2
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(OUT)_drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1
write_db $::env(OUT).odb
