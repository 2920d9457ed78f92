# bad input of the MBIST fault check: the MBIST engine's SRAM access is held low
s/^  assign access = (state == MARCH);$/  assign access = 1'b0;/
