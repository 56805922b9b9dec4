# expect: clock-pin-function
# ADC A bit clock swapped with its frame clock onto a pin without PCLK
LOCATE COMP "adc_a_dco_p" SITE "K2";
LOCATE COMP "adc_a_data_p[0]" SITE "H3";
