# a run of held rearms asks for a gap as it goes on, whether or not it holds back a clear
# expect hold_on_loss
s/^  assign port_hold = run_goes_on & port_lost & ~run_asked;$/  assign port_hold = run_goes_on \& ~run_asked;/
