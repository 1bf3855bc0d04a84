# laypnr's own list of late paths, by register: whether logic, wire or skew is at fault
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file [file rootname $env(STAGE_REPORT)]_late.tsv
