# Aligner model, damaged: the base completes alone and leaves a complete B + 1 open
# expect: invariant "base frame never complete while open" failed
/^        last := stream\[s\].base;$/{n;s/^        if upper_complete(s) then$/        if false then/;}
