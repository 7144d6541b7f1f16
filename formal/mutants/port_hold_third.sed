# the gap is asked when the third rearm of a run waits
# expect hold_on_fourth
s/^  assign port_hold = run_goes_on & (run_count == 2'(RUN_GAP - 2));$/  assign port_hold = run_goes_on \& (run_count == 2'(RUN_GAP - 3));/
