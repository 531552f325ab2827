# memory test-port enables
# A_BIST_EN has no timing arc in the memories' Liberty at any corner, so its paths would go untimed, while the
# datasheet's idle cycle around a change of A_BIST_EN assumes that the pin settles within one cycle. Each path to it
# is bounded by one core clock period. The bound names the pins as points that the paths pass: named as the paths'
# ends, the pins became endpoints of the bound alone, and the timer warned that any other path through them was cut.
set_max_delay $clk_period -through [get_pins -hierarchical */A_BIST_EN]
