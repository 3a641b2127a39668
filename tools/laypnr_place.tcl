# laypnr's own settings for the placement stages. The effort holds for one session; the rest is
# kept in the database. The core has room, so repairs may spend area on speed, and they close every
# end within reach where the worst can't be met.
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
