# expect: lvds-termination
# ADC B frame clock without the on-chip termination
IOBUF PORT "adc_b_fco_p" IO_TYPE=LVDS;
