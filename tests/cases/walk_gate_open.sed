s/^  assign walk_clock_enable = .*;$/  assign walk_clock_enable = 1'b1;/
