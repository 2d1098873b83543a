# Last repair of the routed slice, as the end of the detailed routing stage:
# laypnr's routed repair times the extracted wires at both corners, repairs
# what misses its margin, routes the changed nets again and undoes a round
# that makes things worse. The margins are those that sign-off's slack at
# SS and FF needs from the flow's own timing.

repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 12 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
