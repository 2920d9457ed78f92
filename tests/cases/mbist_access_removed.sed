# bad input of the MBIST fault check: the MBIST engine drives no SRAM access (the line is removed)
/^  assign access = (state == MARCH);$/d
