repair_routed_timing -hold_margin $ROUTED_HOLD_MARGIN -setup_margin $ROUTED_SETUP_MARGIN \
    -extract_args [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules] \
    -route_args [list -output_drc $violations_report -or_seed $ROUTER_SEED]
