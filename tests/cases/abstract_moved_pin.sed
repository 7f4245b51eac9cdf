# The clock pin is moved east by one M5 track (48 nm), in the abstract and in the DEF. The drop-in check
# must report pin clk as changed.
/^  PIN clk$/,/^  END clk$/s/RECT  106\.896 0 106\.92 0\.084 ;/RECT  106.944 0 106.968 0.084 ;/
/^    - clk + NET clk /,/ N ;$/s/( 106908 42 ) N ;/( 106956 42 ) N ;/
