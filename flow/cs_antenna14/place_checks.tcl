# Placed partition: release 1.1's checks, then the spare cells
# The spare flops have their clock pin on a tie cell, which check_setup would count as unclocked endpoints, so the
# groups are added once the checks have passed, and legalized beside their control registers.
source $::env(PROJECT_SCRIPTS)/place_checks.tcl
source $::env(HARDENING_SCRIPTS)/spares.tcl
detailed_placement
check_placement -verbose
