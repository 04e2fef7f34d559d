# Link model, damaged: the first number is the floor instead of the bound
# expect: good copy misnumbered at the bound
/^  if !flow_valid then$/,/^  elsif/s/^    number := upper_bound();$/    number := lower_bound();/
