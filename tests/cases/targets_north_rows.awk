# Drops the rows in the north half of the die, so that the same cells stand on a core of half the area.
/^DIEAREA/ { middle = $8 / 2 }
/^ROW / && $5 > middle { next }
{ print }
