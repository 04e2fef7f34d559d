# Aligner model, damaged: a slot event waits at its source while the frame queue is full
# expect: frame closed without a result that reached the lane
s/^  elsif pick_valid then/  elsif pick_valid \& readout_space() > 0 then/
