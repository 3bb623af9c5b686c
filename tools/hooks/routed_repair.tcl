# setup, hold and limits repaired on extracted wires, routed and extracted again each round
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::hold_margin
