# gtpu_top, scan shift at 100 MHz: the base's constraints, which the ECO leaves alone
source constraints/gtpu_top_shift.sdc
