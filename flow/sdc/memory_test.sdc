# memory test-port enables
# A_BIST_EN has no timing arc in the memories' Liberty at any corner, so its paths would go untimed, while the
# datasheet's idle cycle around a change of A_BIST_EN assumes that the pin settles within one cycle. Each path to it
# is bounded by one core clock period.
set_max_delay $clk_period -to [get_pins -hierarchical */A_BIST_EN]
