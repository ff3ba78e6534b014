lappend cts_options -max_skew $clock_skew_bound
