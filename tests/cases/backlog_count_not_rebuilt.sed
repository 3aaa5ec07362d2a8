# Deliberate fault for release 1.8: the reader takes the present count for every word in place of its stored one
s/^    word_count <= sector_count - {2'd0, count_back};$/    word_count <= sector_count;/
