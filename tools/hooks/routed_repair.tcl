# setup and hold repair on extracted wires at the session's corners, with
# incremental detailed routing after each round
repair_routed_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set routed_repair_done 1
