# an arriving rearm takes the port from the clear of another row
# expect clear_wins
s/^  assign clear_lost = held_valid & (held_macro == candidate_macro) & (held_row != candidate_row);$/  assign clear_lost = (held_valid \& (held_macro == candidate_macro) \& (held_row != candidate_row)) | (rearm_valid \& (rearm_macro == candidate_macro) \& (rearm_row != candidate_row));/
