violation type: Short
	srcs: net:crc_net_186 net:net21711
	bbox = (410.7800, 1199.8100) - (410.9800, 1200.1000) on Layer Metal2
violation type: Metal Spacing
	srcs: net:u_core.u_pixel.u_rx.count\[11\]
	bbox = (409.3800, 1203.9950) - (409.5400, 1204.2850) on Layer Metal2
