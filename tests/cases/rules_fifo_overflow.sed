# free space judged against a round trip two cycles short
s/parameter int ROUND_TRIP = 14/parameter int ROUND_TRIP = 12/
