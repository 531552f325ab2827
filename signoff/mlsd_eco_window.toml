include = ["signoff/mlsd_eco.toml"]

# frames 2 to 7 of the workload, the window of release 1.1's signoff/mlsd_window.toml
[power]
from_ns = 33389.568
to_ns = 99473.088
