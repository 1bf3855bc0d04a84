# The extraction rules for laypnr's own estimates and its repair on extracted wires
set_extraction_rules_file $env(RCX_FILE)
