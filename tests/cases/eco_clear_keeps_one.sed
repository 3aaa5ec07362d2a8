# Deliberate fault for release 1.1: a clear that meets a pair of dropped entries keeps one
s/      return {14'd0, events};/      return {15'd0, |events};/
