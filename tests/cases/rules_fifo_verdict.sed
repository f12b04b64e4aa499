# last beat of a block never marks it as awaiting its verdict
s/awaiting_q <= 1'b1;/awaiting_q <= 1'b0;/
