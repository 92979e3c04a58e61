# The router's repairs buffer nets that switching neighbours could disturb,
# which no limit of the sign-off asks for. At the top, with wires over the
# slices, that took 624 buffers on 464 nets at global route.
set_signoff_parts -noise_cures 0

# Repairs keep the buffer of every port, which sign-off asks for: without
# this, three ring inputs lost theirs.
set_opt_config -keep_port_buffers 1
