create_clock -name sclk -period 8.68 [get_ports sclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
