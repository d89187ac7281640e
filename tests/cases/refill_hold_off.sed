s/&& candidate_follow\[rotate_last\] && refill_wait != '0 && !refill_rejected\[rotate_last\];/\&\& 1'b0;/
