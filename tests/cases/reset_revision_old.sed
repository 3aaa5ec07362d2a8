# Deliberate fault for release 1.4: REVISION reads 0x0001 as in releases 1.1 to 1.3
s/REVISION_VALUE = 16'h0002;/REVISION_VALUE = 16'h0001;/
