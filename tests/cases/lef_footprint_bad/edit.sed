s/^  SIZE 1708.8 BY 330 ;$/  SIZE 1709.28 BY 330 ;/
/^  PIN sclk$/,/^  END sclk$/s/RECT  822.62 0 822.82 0.72 ;/RECT  823.1 0 823.3 0.72 ;/
