# only a clear 31 ticks late fills the lost-clear record
# expect clear_loss_when_lost
s/^  assign clear_loss = clear_wanted & clear_lost;$/  assign clear_loss = clear_wanted \& clear_lost \& (\&candidate_late);/
