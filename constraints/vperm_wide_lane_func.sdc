# RESET
# Read after the lane's own constraints. In the wide-pitch outline the top's reset runs up to 264 um
# to lane 3's outer edge, and its padding for the 15 ps hold window in front of lane 2's pin left
# the top 13 ps short of the lane's 650 ps (speed_wide_1), while the lane's own reset paths kept
# over 50 ps. The split moves by 25 ps: the top reaches the lanes up to 675 ps after the mean
# arrival.
set_input_delay {*}$outside -max 675 [get_ports rst_n]
