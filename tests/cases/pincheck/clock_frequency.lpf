# expect: clock-frequency
# Receive clock constrained below its 65 MHz
FREQUENCY NET "clk_rx_b" 60 MHz;
