# estimates go by the extraction rules, so that the tree's arrivals before routing match the extracted ones
set_extraction_rules_file $env(EXTRACTION_RULES)
