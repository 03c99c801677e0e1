set mode func32
source constraints/rtm_lane.sdc
