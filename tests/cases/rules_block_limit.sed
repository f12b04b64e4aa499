# resend told from a new block on the counters' low bits only
s/assign replay = started_q < unreleased_q;/assign replay = started_q[0] < unreleased_q[0];/
