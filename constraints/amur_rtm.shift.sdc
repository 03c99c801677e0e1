set mode shift
source constraints/amur_rtm.sdc
