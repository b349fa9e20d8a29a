# Known-bad case for scripts/flat_timing.tcl: 600 ps of setup uncertainty on the core clock leaves
# the read-modify-write loop and the crossbar with negative slack.
set_clock_uncertainty -setup 600 [get_clocks clk]
