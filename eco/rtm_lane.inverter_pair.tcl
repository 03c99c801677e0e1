# the aligner's first delay stage, bit 5, takes its data through the nearest group's spare inverters
set sink {u_aligner.delay1[5]$_DFFE_PP_}
set data [eco_net $sink D]
set first [eco_nearest $sink spare_*_inv_0]
set second [string map {_inv_0 _inv_1} $first]

# both inputs leave the group's tie cells
eco_disconnect $first A
eco_disconnect $second A

eco_create_net eco_data_inverted
eco_create_net eco_data_restored
eco_connect $first A $data
eco_connect $first Y eco_data_inverted
eco_connect $second A eco_data_inverted
eco_connect $second Y eco_data_restored
eco_disconnect $sink D
eco_connect $sink D eco_data_restored
