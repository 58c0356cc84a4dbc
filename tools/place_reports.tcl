# failing paths by register, with logic, wire and skew apart
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
