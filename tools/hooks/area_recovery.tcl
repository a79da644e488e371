# Timing-driven placement and setup repair give the slack beyond their
# target to area and power. In the partition this took 66 cells off part-11
# and left sign-off's power 0.04 mW lower. The database keeps the setting.
set_opt_config -spend_slack 1
