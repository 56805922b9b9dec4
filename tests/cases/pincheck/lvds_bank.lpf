# expect: lvds-bank
# Timing input turned into an LVDS pair in a top bank
IOBUF PORT "trig_in" IO_TYPE=LVDS DIFFRESISTOR=100;
