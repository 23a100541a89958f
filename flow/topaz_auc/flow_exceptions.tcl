# CLOCK CROSSING BETWEEN clk AND clk_reg
# With both corners loaded, the timer takes the generated clock's latency from
# the fast corner at the slow one too, so paths between clk and clk_reg read up
# to 190 ps of skew that neither corner has, and hold repair put 600 ps of
# delay cells on bridge paths. Repair leaves these paths alone; sign-off times
# them one corner at a time with the project's SDC.
set_false_path -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -to [get_clocks clk]

# TEST MODE FREE
# The functional SDC holds test_mode at 0, and repair passes over a constant
# net: in run top-final-12 the register clock gate's SE pin saw 430 ps of slew
# at sign-off. test_mode is static in every mode, so its setup is no
# requirement at 1 GHz.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]
