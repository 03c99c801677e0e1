set mode func32
source constraints/amur_rtm.sdc
