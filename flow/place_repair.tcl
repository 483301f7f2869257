# SETUP REPAIR
# Repair runs between global and detailed placement, so that the detailed placer legalizes the
# cells that it adds or resizes.
estimate_parasitics -placement
repair_timing_helper -setup
