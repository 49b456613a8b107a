# Setup repair settings of C0 from global routing on
# The core reset's paths cross the die from rst_n's pin to the register block
# and the bank timers as chains of twenty inverters, and the repairs stopped
# with a few of them short by up to 28 ps, each step pricing more area than
# the slack was worth. Long late wires get wider tracks, and the repairs go on
# to close the ends within reach.
set_opt_config -wide_late_nets 1 -close_reachable 1
