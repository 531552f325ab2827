include = ["signoff/mlsd.toml"]

# frames 2 to 7 of the workload, from the cycle that drives frame 2's fe_sof (4608) to frame 8's (13728)
[power]
from_ns = 33389.568
to_ns = 99473.088
