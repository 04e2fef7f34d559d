# Aligner model, damaged: a flush waits at its source for room in the frame queue
# expect: flush queue overflow
s/^  elsif flush_count > 0 then/  elsif flush_count > 0 \& closing(flush_queue[0].stream, flush_queue[0].frame) <= readout_space() then/
