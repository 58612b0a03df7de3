# The clock gate's test enable under a pin name that the cell does not have.
set pin_classes [list \
    scan_enable "$kit::scan_to*" $kit::scan_enable \
    test_enable $kit::clock_gate TE]
