# How the own checks call the simulator and the timer. Included by flow/checks.mk.

# Simulator (poppy), in four states. Netlists run without the cells' specify blocks, whose delays are all 0.
CHECK_SIMULATOR := poppy sim --seed 1
CHECK_GATE_SIMULATOR := poppy sim -nospecify --seed 1

# Flat timing, wire estimates and the grid solver (laypnr), on OpenROAD's Tcl
CHECK_LAYOUT_RUN := /usr/local/bin/laypnr -no_init -exit
