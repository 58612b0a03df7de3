s/^    - u_channel_0 rdc_channel + FIXED ( 30240 1092420 ) N ;$/    - u_channel_0 rdc_channel + FIXED ( 30720 1092420 ) N ;/
/^    - head_switch + NET head_switch /,/PLACED/s/+ PLACED ( 1998720 360 ) N ;/+ PLACED ( 1999200 360 ) N ;/
