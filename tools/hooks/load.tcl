# wire estimates follow the kit's extraction rules
set_extraction_rules_file $::env(RCX_RULES)
