# power recovery of the 1.52 GHz block: every limit of the block, and a power goal
include = "signoff/tde.limits.toml"

# total power at SS on the sustained workload, macros at their given power: 5% under the
# 139.3 mW of release 1.0.1, spare cells included
[[goal]]
figure = "power_mw"
max = 132.0
