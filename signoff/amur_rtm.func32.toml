# power at 32 GT/s on the same layout, for the run records; every other check is the main configuration's
include = "signoff/amur_rtm.toml"
name = "amur_rtm"

[power]
mode = "func32"
workload = "test=workload32"
