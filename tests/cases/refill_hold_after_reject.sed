s/ && !refill_rejected\[rotate_last\];$/;/
