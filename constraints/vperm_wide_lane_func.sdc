# RESET
# Read after the lane's own constraints. In the wide-pitch outline the top's reset runs up to 264 um
# to lane 3's outer edge, and the split between the levels follows the layouts: the top reached the
# lanes by 650.5 ps while the lane's reset paths into its commit counter missed 675 ps by 5.2 ps at
# SS (reset_split_wide_1). The top reaches the lanes up to 660 ps after the mean arrival.
set_input_delay {*}$outside -max 660 [get_ports rst_n]
