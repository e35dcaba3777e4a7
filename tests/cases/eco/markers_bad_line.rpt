violation type: Short
	srcs: net:crc_net_186 net:net21711
	bbox = (410.7800, 1199.8100) - (410.9800, 1200.1000) on Layer Metal2
	width = 0.2000
