# speed grade 1.2 GHz: what its layout sets apart from the release's settings

# setup repair at 833 ps took out the buffers of s_axi_wdata[15] and [19], which left those ports on logic
# (sign-off electrical check, port_buffers). Holding every port buffer out of repair missed setup on
# scan_out[11] by 47 ps, so only a port left on logic gets a buffer again, after the last repair
set restore_port_buffers 1
