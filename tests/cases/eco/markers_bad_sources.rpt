violation type: Short
	bbox = (410.7800, 1199.8100) - (410.9800, 1200.1000) on Layer Metal2
