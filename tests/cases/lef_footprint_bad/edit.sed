s/^  SIZE 1708.8 BY 330 ;$/  SIZE 1709.28 BY 330 ;/
/^  PIN sclk$/,/^  END sclk$/s/RECT  820.7 0 820.9 0.72 ;/RECT  821.18 0 821.38 0.72 ;/
