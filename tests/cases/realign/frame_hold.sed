# frame timer and its copies keep their phase at an off-phase frame_sync once running
s/end else if (frame_sync) begin/end else if (frame_sync \&\& (!run || phase == 3'd0)) begin/
s/assign next_phase = frame_sync ?/assign next_phase = (frame_sync \&\& (!run || phase == 3'd0)) ?/
