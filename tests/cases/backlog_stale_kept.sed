# Deliberate fault for release 1.8: after a clk_smp reset the receiver keeps the transfers of sectors that started before it ended
s/^  assign start_stale  = stale_watch && !stale_age\[7\];$/  assign start_stale  = 1'b0;/
