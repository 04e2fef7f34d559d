# Aligner model, damaged: the move sends the upper of two held frames first
# expect: frames of a stream enter the queue out of order
s/^      k := stream\[s\].held_frame % 2;/      k := (stream[s].held_frame + stream[s].held - 1) % 2;/
s/^      enqueue(s, k, stream\[s\].held_frame);/      enqueue(s, k, stream[s].held_frame + stream[s].held - 1);/
s/^        stream\[s\].held_frame := stream\[s\].held_frame + 1;/        stream[s].held_frame := stream[s].held_frame;/
