# Core clock alone, for synthesizing one unit of the top by itself (make step-cells). The unit's ports are
# left unconstrained, so only its register-to-register paths are timed.
create_clock -name clk -period 7.233 [get_ports clk]
