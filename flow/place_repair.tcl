# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. A round here, on
# placement parasitics, lets the placed layout meet its own target and
# leaves the tree's repair the clock's share alone. It runs once before and
# once after legalization, since legalizing the first round's new cells costs
# some of what it gained.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
