# The global route of a database, routed again with the flow's layer
# settings, written as segments for flow/congestion_map.py. The heat map of
# the GUI is not filled in a session without a display, hence the segments.
read_db $::env(CONGESTION_DB)
set_thread_count $::env(NUM_CORES)

set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
source [file join [file dirname [info script]] grt_pre.tcl]

global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(CONGESTION_OUT)_overflow.rpt
grt::write_segments $::env(CONGESTION_OUT)_segments.txt
