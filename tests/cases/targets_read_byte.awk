# Moves bit 0 of the read data to the east end of the north edge, out of its place in the pin order.
/^UNITS/ { units = $4 }
/^DIEAREA/ { east = $7 - units }
/^ *- m_axi_rdata\[0\] \+ NET/ { moving = 1 }
moving && /\+ (PLACED|FIXED) \(/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART, RLENGTH), point, " ")
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " east " " point[3] " )")
    moving = 0
}
{ print }
