# Aligner model, damaged: the move is never offered, so held frames stay in the record
# expect: deadlock
s/^  elsif move_valid then/  elsif move_valid \& false then/
