# Aligner model, damaged: a held frame keeps its pending PDUs and moves once they finish
# expect: held frame changed after its close
s/^  ahead.close\[k\] := true;/  ahead.close[k] := queued;/
/^  for b : burst_t do stream\[s\].pending\[k\]\[b\] := false; end;/d
s/^  n := stream\[s\].held;/  n := stream[s].held;\
  if exists b : burst_t do stream[s].pending[stream[s].held_frame % 2][b] end then n := 0; end;/
