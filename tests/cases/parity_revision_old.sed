# Deliberate fault for release 1.6: REVISION reads 0x0002 as in releases 1.4 and 1.5
s/REVISION_VALUE = 16'h0003;/REVISION_VALUE = 16'h0002;/
