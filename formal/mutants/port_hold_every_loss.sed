# a run of held rearms asks for a gap at every clear that it holds back
# expect hold_on_loss
s/^  assign port_hold = run_goes_on & port_lost & ~run_asked;$/  assign port_hold = run_goes_on \& port_lost;/
