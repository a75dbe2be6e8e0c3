# Global route of a placed database to judge a floorplan or placement, with a congestion report

read_db $::env(ESTIMATE_ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -congestion_report_file $::env(ESTIMATE_REPORT) -allow_congestion \
  -congestion_iterations $::env(ESTIMATE_ITERATIONS) -verbose
