# Repairs keep the gate in front of each register with a synchronous reset, so the equivalence
# checks can still pair the resets with the RTL's.
set_opt_config -keep_reset_gates 1
