set_extraction_rules_file $::env(RCX_RULES)
