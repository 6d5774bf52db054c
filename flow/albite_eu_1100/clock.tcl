# At 909 ps the repair after the tree removed the buffer behind core_rst_n,
# which sign-off wants at every port, so the reset pins keep theirs.
set kept_port_buffers {core_rst_n cfg_rst_n}
