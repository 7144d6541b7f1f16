# a run of held rearms asks for no gap
# expect hold_on_second
s/^  assign port_hold = rearm_wait & held_same_macro & held_first;$/  assign port_hold = 1'b0;/
