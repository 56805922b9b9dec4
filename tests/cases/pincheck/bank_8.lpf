# expect: bank-8
# Light on a configuration ball
LOCATE COMP "led[2]" SITE "AB1";
