# Limits far inside what the layouts reach, so that every report must fail under them

set limit(gray_bit) 100
set limit(gray_spread) 5
set limit(rx_insertion) 100
set limit(rx_skew) 1
set limit(core_insertion) 100
set limit(core_skew) 1
set limit(setup_slack) 1000
set limit(hold_slack) 1000
set limit(slvt_share) 0.5
set limit(channel) 5
