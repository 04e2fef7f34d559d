# Aligner model, damaged: a held frame keeps its pending PDUs, whose results still land in it
# expect: invariant "pending bit has exactly one slot" failed
s/^  ahead.close\[k\] := true;/  ahead.close[k] := queued;/
/^  for b : burst_t do stream\[s\].pending\[k\]\[b\] := false; end;/d
