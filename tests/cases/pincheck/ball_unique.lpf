# expect: ball-unique
# Two bridge data bits on one ball
LOCATE COMP "usb_data[1]" SITE "B13";
