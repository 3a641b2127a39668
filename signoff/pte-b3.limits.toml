kind = "block"
kit = "asap7"

# OUTLINE OF B3
# B3 is a functional ECO of B2's routed layout, so it keeps A0's L: a bounding box of a 220.32 um
# square with the scheduler's notch in its northeast quarter.
[[goal]]
figure = "die_area_um2"
max = 48541

# CORE CLOCK OF B3
# 1.06 GHz, the period of B0, B1 and B2, rounded down to the picosecond.
[[goal]]
figure = "period_ns"
max = 0.943
