# expect: port-known
# Constraint on a port that the top does not have
LOCATE COMP "led[4]" SITE "C6";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
