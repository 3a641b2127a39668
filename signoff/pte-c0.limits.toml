kind = "block"
kit = "asap7"

# OUTLINE OF THE FASTER GRADE
# C0 drops into A0's slot: the same L, whose bounding box is a 220.32 um square with the
# scheduler's notch in its northeast quarter.
[[goal]]
figure = "die_area_um2"
max = 48541

# CORE CLOCK OF THE FASTER GRADE
# 1.15 GHz, rounded down to the picosecond as A0's and B0's periods are.
[[goal]]
figure = "period_ns"
max = 0.869
