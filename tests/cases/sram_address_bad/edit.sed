/^ *sg13g2_[a-z0-9_]* \\u_packer_1\.sram_wr_seg\$[^ ]* *($/,/^ *);$/s/\.RESET_B([^)]*)/.RESET_B(sclk_rst_n)/
