# Link model, damaged: a write of the flow state leaves the acknowledged flag
# expect: invariant "reference payload behind the peer" failed
s/^        flow_acked := held;$/        flow_acked := flow_acked;/
