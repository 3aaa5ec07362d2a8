# Deliberate fault for release 1.8: a sector that begins in the cycle in which a start is placed is not counted behind it
s/^      behind <= start_age + \$signed({16'd0, sector_begin});$/      behind <= start_age;/
