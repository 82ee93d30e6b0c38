# WORST PATHS BY REGISTER
# Ends within a quarter period of failing are listed with their cause (logic,
# wire or skew), so that the report says something while timing is met.
report_failing_paths -format tsv -slack_max 250 -max_count 100 -file $::env(REPORTS_DIR)/3_place_failing.tsv
