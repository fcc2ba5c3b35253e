# REPAIR EFFORT
# Slack beyond the target is given back for area and leakage, which returns SLVT cells off the
# critical paths to slower flavours.
set_effort high
set_opt_config -close_reachable 1 -area_per_period 20 -spend_slack 1 -area_per_power 8
