# ==============================================================================
# route_probe.tcl    Early detailed-routing iterations with their markers
# ==============================================================================
#
# Runs the detailed router on a global-routed database for the first
# PROBE_ITERATIONS iterations only, and writes the router's markers after
# each iteration to PROBE_DRC.iter*, so that the causes of the first count
# can be read without a whole route. Environment: PROBE_DB (a 5_1_grt.odb),
# PROBE_ITERATIONS, PROBE_DRC, PROBE_THREADS, and the flow's routing layers.
# Writes no database.

read_db $::env(PROBE_DB)
set_thread_count $::env(PROBE_THREADS)

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -droute_end_iter $::env(PROBE_ITERATIONS) \
    -output_drc $::env(PROBE_DRC) \
    -drc_report_iter_step 1 \
    -verbose 1
