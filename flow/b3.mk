# B3: A0's outline, pins, grid and settings at 943 ps, laid out from B3's RTL.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK
# 1.06 GHz, which the constraints take from the environment; axi_clk is half of it.
export CLK_PERIOD = 943
