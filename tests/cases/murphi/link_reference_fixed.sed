# Link model, damaged: the peer's NESN sets the acknowledged flag but never moves R
# expect: good copy misnumbered
s/^          flow_num   := flow_num + 1;$/          flow_num   := flow_num;/
s/^          flow_sn    := !flow_sn;$/          flow_sn    := flow_sn;/
s/^          flow_truth := flow_truth + 1;$/          flow_truth := flow_truth;/
