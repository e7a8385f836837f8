# The ECO's detailed router, in a session of its own (flow/eco.tcl): after a
# router call that stops part way, a second call in the same session routed
# the whole block again and kept the first call's markers (run 34). On a
# database with wires the router is incremental by itself: nets that keep
# their wires are not ripped up in its first iterations.
# Reads ECO_ROUTE_DB_IN (placed, globally routed, wires of the changed nets
# taken) and writes ECO_ROUTE_DB_OUT, without fill.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ROUTE_DB_IN)
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  error "eco route: nets are left unrouted"
}
write_db $::env(ECO_ROUTE_DB_OUT)
