# sclk of release 1.3's grade, 115.2 MHz. A grade's own constraints source
# their clock file before a level's, and this one is then left out.
set sclk_period 8.68
set sclk_setup_uncertainty 0.261
