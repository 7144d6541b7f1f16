# only a clear 31 ticks late fills the lost-clear record
# expect clear_loss_when_lost
s/^  assign clear_loss = port_lost;$/  assign clear_loss = port_lost \& (\&candidate_late);/
