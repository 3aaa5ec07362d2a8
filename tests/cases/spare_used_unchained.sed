# Deliberate fault for the scan shift check: a used spare flip-flop, the only kind whose QN is
# connected, is taken out of its chain. A buffer from its scan input net drives its QN net, and
# its own QN and SI are left open.
/^ *SDFH[A-Za-z0-9_]* spare_[0-9]*_flop[0-9]* (/{
  :block
  /);/!{
    N
    b block
  }
  /\.QN([^)]/{
    s/.*/&\n@@&/
    s/@@ *[A-Za-z0-9_]* \([a-z0-9_]*\) (.*\.QN(\([^)]*\)).*\.SI(\([^)]*\)).*$/@@ BUFx2_ASAP7_75t_R unstitched_\1 (.A(\3),\n    .Y(\2));/
    s/@@ *[A-Za-z0-9_]* \([a-z0-9_]*\) (.*\.SI(\([^)]*\)).*\.QN(\([^)]*\)).*$/@@ BUFx2_ASAP7_75t_R unstitched_\1 (.A(\2),\n    .Y(\3));/
    s/\.QN([^)]*)/.QN()/
    s/\.SI([^)]*)/.SI()/
    s/\n@@/\n/
  }
}
