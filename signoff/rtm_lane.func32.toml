# power at 32 GT/s on the same layout, for the run records; every other check is the main configuration's
include = "signoff/rtm_lane.toml"
name = "rtm_lane"

[power]
mode = "func32"
workload = "test=rx32"
