# Deliberate fault for release 1.8: once the count of sectors behind has stopped at its top, starts are still placed
s/^      link_numbered <= !overrun \&\& !start_old \&\& !start_stale;$/      link_numbered <= !start_old \&\& !start_stale;/
