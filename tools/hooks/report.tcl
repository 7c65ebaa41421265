report_failing_paths -format tsv -max_count 200 -file $results/reports/placed.$mode.failing.tsv
