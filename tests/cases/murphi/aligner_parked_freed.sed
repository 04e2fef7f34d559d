# Aligner model, damaged: a take frees its parked slot instead of opening its frame
# expect: good parked copy freed without its payload
s/^  stream\[s\]\.received\[k\]\[b\] := true;$/  return;/
