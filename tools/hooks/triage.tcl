# Worst late path of each failing register, with its logic, buffer and wire shares
report_failing_paths -format tsv -file $::env(REPORTS_DIR)/${triage_stage}_failing.tsv
