# expect: port-constrained
# Inhibit input left without a site
# drop: LOCATE COMP "inhibit[5]"
