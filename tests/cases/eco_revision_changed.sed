# Deliberate fault for release 1.1: REVISION reads 0x0002
s/REVISION_VALUE = 16'h0001;/REVISION_VALUE = 16'h0002;/
