# Link model, damaged: a number above the bound of its subevent is kept
# expect: good copy misnumbered at the bound
s/^  if number > upper_bound() then$/  if false then/
