include = ["signoff/mlsd.toml"]

# frames 2 to 7 of the workload at 6.25 ns, from the cycle that drives frame 2's fe_sof (4785) to frame 8's (13905)
[power]
from_ns = 29906.25
to_ns = 86906.25
