# Link model, damaged: a step of R clears the acknowledged flag
# expect: good copy misnumbered
s/^          flow_sn    := !flow_sn;$/          flow_sn    := !flow_sn; flow_acked := false;/
