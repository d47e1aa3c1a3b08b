# Near-critical registers after placement

# List each register or port within half a nanosecond of a miss, with where its time goes
report_failing_paths -format tsv -slack_max 0.5 -max_count 200 -file $::flow_dir/failing_paths.tsv
puts "near-critical paths written to $::flow_dir/failing_paths.tsv"
