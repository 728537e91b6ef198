report_failing_paths -format tsv -max_count 200 -file $::build/place/failing_paths.tsv
