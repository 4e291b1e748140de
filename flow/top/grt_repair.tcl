# Repair margins of the global-route stage
# Against the routed top's extraction, global route's repair left 57 pins at SS over the 320 ps slew limit (up to
# 388 ps) and one hold path at FF 1.9 ps short of its 15 ps margin (run top-route4). So this stage's repair keeps
# 20% of slew in hand and 20 ps of hold. The flow reads both when it repairs, after this hook.
set ::env(SLEW_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 20
