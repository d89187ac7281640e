s/ && !follow_known && !clearing$/ \&\& !clearing/
s/ && !queue_valid && !table_valid;$/ \&\& !queue_valid;/
s/ring_contract_take = !walk_step /ring_contract_take = !walk_issue /
