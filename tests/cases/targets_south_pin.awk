# Moves the pin of ring_clk from the west edge to the middle of the south edge.
/^DIEAREA/ { middle = int($7 / 2) }
/^ *- ring_clk \+ NET/ { moving = 1 }
moving && /\+ (PLACED|FIXED) \(/ {
    sub(/\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "( " middle " 12 ) N")
    moving = 0
}
{ print }
