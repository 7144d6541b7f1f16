# an arriving rearm takes the port ahead of the held one
# expect held_written_next
s/^  assign rearm_blocked = (held_valid & (held_macro == rearm_macro))$/  assign rearm_blocked = 1'b0/
s/^    assign held_here = held_valid & (held_macro == MACRO_BITS'(macro));$/    assign held_here = held_valid \& (held_macro == MACRO_BITS'(macro)) \& ~(rearm_valid \& (rearm_macro == MACRO_BITS'(macro)));/
