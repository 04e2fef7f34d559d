# Link model, damaged: the flag at the first write comes from any earlier peripheral PDU of the event
# expect: invariant "reference payload behind the peer" failed
s/^         & last_subevent + 1 = subevent & last_nesn != sn;$/         \& last_nesn != sn;/
