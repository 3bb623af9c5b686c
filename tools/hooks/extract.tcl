# extraction handed straight to the timer
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
