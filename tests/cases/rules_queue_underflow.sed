# push in the cycle of a pop not counted
s/count_q <= count_q + {2'b00, push} - {2'b00, pop};/count_q <= count_q + {2'b00, push \& ~pop} - {2'b00, pop};/
