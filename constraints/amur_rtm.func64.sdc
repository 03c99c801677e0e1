set mode func64
source constraints/amur_rtm.sdc
