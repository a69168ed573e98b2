# Setup repair after global placement, to the placement stage margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1
