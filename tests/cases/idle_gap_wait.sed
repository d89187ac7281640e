s/^(  localparam logic \[2:0\] GAP_WAIT = )3'd2;$/\13'd1;/
