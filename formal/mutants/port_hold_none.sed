# a run of held rearms asks for no gap
# expect hold_on_loss
s/^  assign port_hold = run_goes_on & port_lost & ~run_asked;$/  assign port_hold = 1'b0;/
