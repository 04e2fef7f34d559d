# Link model, damaged: R steps but keeps its SN
# expect: invariant "reference payload behind the peer" failed
s/^          flow_sn    := !flow_sn;$/          flow_sn    := flow_sn;/
