s/^    - ANTENNA_2 sg13g2_antennanp + PLACED ( 14880 7560 ) FS ;$/    - ANTENNA_2 sg13g2_antennanp + PLACED ( 15360 7560 ) FS ;/
