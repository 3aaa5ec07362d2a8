# Deliberate fault for the clock gating test: the adapt branch's root gate counts every cycle
# as one with a taken position in the pipeline, so it never closes
s/|| taken_stages != '0 ||/|| 1'b1 ||/
