# Repairs leave out the router's cures against crosstalk, which sign-off does not time. Without
# this they put chains of repeaters on every net into or over a lane at the top (top_cells_6), and
# on the nets into the lane's SRAMs. The database keeps the setting, so the clock tree and global
# route stages keep to it too.
set_signoff_parts -noise_cures 0
