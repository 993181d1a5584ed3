# LIMITS

set slvt_max_pct 32              ;# the specification's
# Above about 65% of the free core, legalization on ASAP7 costs setup slack.
set density_max_pct 65
