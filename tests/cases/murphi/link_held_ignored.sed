# Link model, damaged: the write that makes the flow state valid always clears the flag
# expect: good copy misnumbered
s/^        flow_acked := held;$/        flow_acked := false;/
