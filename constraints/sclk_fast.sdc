# sclk of the 128 MHz grade
set sclk_period 7.8125
set sclk_setup_uncertainty 0.235
