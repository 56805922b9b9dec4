# expect: port-bank
# ADC A lane moved into bank 7
LOCATE COMP "adc_a_data_p[3]" SITE "F5";
