violation type: Short
	srcs: net:eco_test_net24331 net:_118204_ 
	bbox = ( 101.232, 64.8 ) - ( 101.304, 64.872 ) on Layer M2
violation type: Metal Spacing
	srcs: net:_110623_ net:_110624_ 
	bbox = ( 52.488, 12.96 ) - ( 52.56, 13.032 ) on Layer M3
