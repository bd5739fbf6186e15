# ITRIA-CE release 1.2 limits: power recovery at the function of 1.1
kind = "block"
kit = "asap7"

# Power on the sustained workload run, from its start to its end
[power]
workload = "test=workload"
from_ns = 0.0

# Workload power at TT as reported, memory figures above included
[[goal]]
figure = "power_mw"
max = 53.0
