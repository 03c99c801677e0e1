set mode shift
source constraints/rtm_lane.sdc
