# a warning that a run of held rearms holds back asks for no gap
# expect hold_on_loss
s/^  assign port_hold = run_goes_on & port_lost & ~run_asked;$/  assign port_hold = run_goes_on \& clear_loss \& ~run_asked;/
