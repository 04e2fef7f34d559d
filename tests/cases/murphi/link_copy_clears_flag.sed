# Link model, damaged: a copy of R clears the acknowledged flag
# expect: good copy misnumbered
s/^      flow_valid := true;$/      flow_valid := true; flow_acked := false;/
