# expect: bank-vccio
# A 2.5 V output in a 3.3 V bank
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
