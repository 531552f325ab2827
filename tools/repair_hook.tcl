# laypnr's own settings for setup repair, sourced by the layout stages before repair_timing

# High effort and a price of 20 on speed, set while repair still chased the test controls' paths, where the default
# price stopped 1.1 ns short and this one 0.5 ns short. With those paths cut they gain 0.04 to 0.05 ns.
set_effort high

# Logic stays as synthesis built it: no pin swaps and no rebuilt cones, so that equivalence of the placed netlist
# takes half a minute instead of four to nine. Synthesis leaves a margin for it.
set_opt_config -area_per_period 20 -keep_logic 1
