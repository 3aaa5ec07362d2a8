# Deliberate fault for the decode search: the AND that takes a data byte reads cfg_header in place
# of its inverse, so no net carries take_byte && !cfg_header and the write strobes follow headers
/ _076195_ (/,/);/ s/\.B(_013982_)/.B(_013981_)/
