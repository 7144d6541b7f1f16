# the run count wraps instead of holding at 3, so a long run asks again
# expect run_count_matches
s/^    run_count <= ~run_goes_on ? 2'd0 : (&run_count) ? run_count : run_count + 2'd1;$/    run_count <= ~run_goes_on ? 2'd0 : run_count + 2'd1;/
