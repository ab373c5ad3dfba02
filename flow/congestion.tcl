read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT) -verbose
