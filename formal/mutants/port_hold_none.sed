# a run of held rearms asks for no gap
# expect hold_on_fourth
s/^  assign port_hold = run_goes_on & (run_count == 2'(RUN_GAP - 2));$/  assign port_hold = 1'b0;/
