# ==============================================================================
# detail_route.tcl    Detailed routing on M2 to M7
# ==============================================================================

read_db $::env(BUILD_DIR)/5_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -verbose 1

write_db $::env(BUILD_DIR)/5_2_route.odb
