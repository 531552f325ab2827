# signoff/mlsd.toml with design.json's testbench replaced by release 1.5's, whose runs include self_test; make
# power-selftest writes both files
include = ["build/selftest/mlsd.toml"]

# the first test of the self_test run, from an idle core with no compare check: its start is written at 12,360 ns
# (cycle 1,978), and the sequencer runs from about 5 to 5,130 cycles after it; the window keeps inside that span
[power]
workload = "case=self_test"
from_ns = 12425.0
to_ns = 44350.0
