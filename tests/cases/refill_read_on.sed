s/ \|\| !follow_known\);$/ || 1'b1);/
