# an arm writes the spare bit as 1
# expect spare_written_zero
s/^  assign rearm_fields = rearm_disarm ? '0 : {1'b0, rearm_entry};$/  assign rearm_fields = rearm_disarm ? '0 : {1'b1, rearm_entry};/
