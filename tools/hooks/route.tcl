# hold repair pads only the ends under the margin; by default it also pads ends that meet it narrowly
set ::hold_repair_options {-hold_missed_only}
