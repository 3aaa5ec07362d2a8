# Deliberate fault for release 1.8: after both resets the boundary follows the count until the link opens, as in release 1.7
s/^    end else if (!either_reset) begin$/    end else if (!smp_link_hold) begin/
