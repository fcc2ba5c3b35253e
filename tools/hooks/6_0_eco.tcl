# ECO EFFORT
# The placement hook's leakage price is stored in the design and would give routed slack back for
# area. The ECO keeps the slack that it wins and repairs at high effort.
set_effort high
set_opt_config -spend_slack 0
