# failing paths by cause (logic, wire or skew), beside the plain timing reports
report_failing_paths > [report_file place failing_paths]
