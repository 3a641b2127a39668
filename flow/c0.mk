# C0, the faster grade: A0's outline, pins, grid and settings at 869 ps from the first synthesis.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK
# 1.15 GHz, which the constraints take from the environment; axi_clk is half of it.
export CLK_PERIOD = 869
