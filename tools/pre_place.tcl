# Before global placement: every port keeps its buffer

# Timing-driven placement otherwise takes the buffer off an input whose
# path is short of time, and sign-off wants one at every port that switches.
set_opt_config -keep_port_buffers 1
