# Layer values and extraction rules for the estimates
# The router's estimates foretell sign-off's extraction once its rules are read. With -flow the rules stay in
# force when the platform's scripts set layer or wire values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
