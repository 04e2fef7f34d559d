# Link model, damaged: a number clamped to the bound counts as a copy when it equals R
# expect: invariant "reference payload behind the peer" failed
/^  if number > upper_bound() then$/,/^  end;$/s/^    number := upper_bound();$/    number := upper_bound(); copy := number = flow_num;/
