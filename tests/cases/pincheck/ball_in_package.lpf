# expect: ball-in-package
# A ball that exists only in larger packages
LOCATE COMP "led[3]" SITE "Y1";
