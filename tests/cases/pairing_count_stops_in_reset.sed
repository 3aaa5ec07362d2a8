# Deliberate fault for release 1.7: the sector count stands still while the clk_smp domain is in reset
s/^      sector_count <= port_count;$/      sector_count <= reset ? sector_count : port_count;/
