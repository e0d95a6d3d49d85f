# Oahu-MLSE power re-spin (release 2.0) limits from the specification

include = "signoff/oahu_mlse.limits.toml"

# Power is taken from the workload run of release 1.2's bench, from its start
[power]
workload = "test=workload"
from_ns = 0

# Power in the workload at TT: release 1.2 took 70.2 mW
[[goal]]
figure = "power_mw"
max = 50

# Setup slack at SS kept for metal-only ECOs
[[goal]]
figure = "setup_slack_ns"
min = 0.030
