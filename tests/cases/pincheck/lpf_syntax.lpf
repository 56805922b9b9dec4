# expect: lpf-syntax
# Site name without quotes
LOCATE COMP "led[0]" SITE B4;
