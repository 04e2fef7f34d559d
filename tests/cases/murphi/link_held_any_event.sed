# Link model, damaged: the flag at the first write comes from the peripheral PDU of the subevent before in any event
# expect: invariant "reference payload behind the peer" failed
s/^  return !flow_valid & last_peer & last_event = event & subevent > 0$/  return !flow_valid \& last_peer \& subevent > 0/
