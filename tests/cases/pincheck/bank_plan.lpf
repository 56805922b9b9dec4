# expect: bank-plan
# Every bank 4 input at 2.5 V, consistent inside the bank but off plan
IOBUF PORT "inhibit[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "inhibit[7]" IO_TYPE=LVCMOS25;
