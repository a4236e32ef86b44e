# Turns every logic cell into its SLVT twin, leaving taps and fillers as they are.
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $3 ~ /_ASAP7_75t_L$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_L$/, "_SL", $3) }
{ print }
