# Deliberate fault for release 1.1: EXPORTS alone wraps from 0xFFFF to 0
s/exports           <= counted(exports, {1'b0, inc_exports}, write_done \&\& address == ADDRESS_EXPORTS);/exports           <= (write_done \&\& address == ADDRESS_EXPORTS) ? 16'(inc_exports) : exports + 16'(inc_exports);/
