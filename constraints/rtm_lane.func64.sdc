set mode func64
source constraints/rtm_lane.sdc
