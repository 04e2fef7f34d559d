# Aligner model, damaged: a claim that opens a frame is taken while its stream holds one
# expect: invariant "held frames apart from open ones" failed
/^    if stream\[s\].held > 0 then$/,/^    end;$/d
