kind = "block"
kit = "asap7"

# OUTLINE OF B2
# B2 is a functional ECO of B1's routed layout, so it keeps A0's L: a bounding box of a 220.32 um
# square with the scheduler's notch in its northeast quarter.
[[goal]]
figure = "die_area_um2"
max = 48541

# CORE CLOCK OF B2
# 1.06 GHz, the period of B0 and B1, rounded down to the picosecond.
[[goal]]
figure = "period_ns"
max = 0.943
