# Leave a fill register that waits for the read channel, and its request, standing through a halt
s/fill_asking\[i\] = fill_state_q\[i\] == WAITING \&\& fill_step_q\[i\] == 2'd2 \&\& !cancel_all;/fill_asking[i] = fill_state_q[i] == WAITING \&\& fill_step_q[i] == 2'd2 \&\& !(drop | flush_req);/
s/end else if (fill_cancel\[i\]) begin/end else if (fill_cancel[i] \&\& !(halted \&\& fill_state_q[i] == WAITING)) begin/
