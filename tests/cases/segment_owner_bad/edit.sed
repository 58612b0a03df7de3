s/sram_wr_seg <= target;/sram_wr_seg <= ~target;/
