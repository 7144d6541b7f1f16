# the history forgets a rearm loaded at the read edge
# expect dropped_when_superseded
s/^  localparam int HISTORY = 5;$/  localparam int HISTORY = 4;/
