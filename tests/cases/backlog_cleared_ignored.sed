# Deliberate fault for release 1.8: before the first start after both resets, a start that a clear takes is not counted
s/^        starts_queued = starts_queued + 4'd1;$/        starts_queued = starts_queued;/
