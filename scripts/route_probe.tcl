# ==============================================================================
# route_probe.tcl    Early detailed-routing iterations with their markers
# ==============================================================================
#
# Runs the detailed router on a global-routed database up to iteration
# PROBE_ITERATIONS (the last iteration run; with 1 the router also ran
# iteration 1), and writes its markers to PROBE_DRC when it ends, so that the
# causes of the first count can be read without a whole route. Environment:
# PROBE_DB (a 5_1_grt.odb), PROBE_ITERATIONS, PROBE_DRC, PROBE_THREADS, and
# the flow's routing layers. Writes no database.

read_db $::env(PROBE_DB)
set_thread_count $::env(PROBE_THREADS)

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -droute_end_iter $::env(PROBE_ITERATIONS) \
    -output_drc $::env(PROBE_DRC) \
    -verbose 1
