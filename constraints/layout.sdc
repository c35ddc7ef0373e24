# The layout reads the sign-off constraints and one exception of its own.
source constraints/func.sdc

# DISPLAY CLOCK GATING CHECK

# The layout's timer infers a clock gating check at the disp_clk mux between clock_on_reg and the delayed
# clk_pixel, which the sign-off timer does not infer, so this exception is not in the sign-off constraints. The
# register's data input is tied high, so it rises once, at the first clk_pixel edge after the pixel reset ends,
# and holds until the next reset: the check never sees a change while the clock runs. Without this line the hold
# side of that check reads about -20 ns at the slow corner, which the layout's hold repair would chase.
set_false_path -from [get_cells u_scanout.u_display.clock_on_reg*] -to [get_clocks clk_pixel]
