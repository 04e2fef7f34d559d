# Link model, damaged: a NESN equal to the SN of R moves R whatever the acknowledged flag
# expect: invariant "reference payload behind the peer" failed
s/^        elsif flow_acked & nesn = flow_sn then$/        elsif nesn = flow_sn then/
