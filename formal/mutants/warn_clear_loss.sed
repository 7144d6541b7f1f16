# a warning that loses its port fills the lost-clear record
# expect no_clear_loss_for_warning
s/^  assign clear_loss = port_lost & ~candidate_warn;$/  assign clear_loss = port_lost;/
