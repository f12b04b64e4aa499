# match valid held for two cycles, so every block gets two verdicts
s/match_valid <= sig_valid_q;/match_valid <= sig_valid_q | sig_valid;/
