set mode views
source constraints/rtm_lane.sdc
