# a warning that loses its port fills the lost-clear record
# expect no_clear_loss_for_warning
s/^  assign clear_loss = clear_wanted & clear_lost & ~candidate_warn;$/  assign clear_loss = clear_wanted \& clear_lost;/
