# wrong on purpose: the idle window is simulated with core_clk at 2.5 ns, so its dump toggles at half
# the rate of the constraints
IDLE_PERIOD_NS := 2.5
IDLE_VCD = $(CHECKS)/cases/power/idle_slow_clock.vcd
