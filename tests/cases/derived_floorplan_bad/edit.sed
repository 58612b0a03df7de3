/^    - dclk + NET dclk /,/;$/s/+ PLACED ( \([0-9]*\) 711900 ) N ;/+ PLACED ( \1 712320 ) N ;/
s/^    - u_channel_1 rdc_channel + FIXED ( 30240 729540 ) N ;/    - u_channel_1 rdc_channel + FIXED ( 30720 729540 ) N ;/
