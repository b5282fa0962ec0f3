# Repairs keep the gate in front of each register with a synchronous reset, so the equivalence
# checks can still pair the resets with the RTL's, and keep a buffer at every port, which the
# sign-off's electrical check asks for.
set_opt_config -keep_reset_gates 1 -keep_port_buffers 1

# laypnr also buffers nets into and over hardened blocks against crosstalk, which no limit asks
# for. At the top that took 21,676 buffers and overflowed the channels beside the timer.
set_signoff_parts -noise_cures 0
