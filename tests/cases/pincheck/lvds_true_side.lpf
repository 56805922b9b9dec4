# expect: lvds-true-side
# ADC A lane 7 on the complement ball of its pair
LOCATE COMP "adc_a_data_p[7]" SITE "N4";
