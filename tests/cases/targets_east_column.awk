# Moves the east column of partitions, cores 2 and 3, 12.5 um further east, which widens the channel between
# the columns past any limit it meets now.
/^UNITS/ { shift = 12.5 * $4 }
/^ *- u_core[23] / && /\+ (PLACED|FIXED) \(/ {
    match($0, /\( -?[0-9]+ /)
    x = substr($0, RSTART + 2, RLENGTH - 3)
    sub(/\( -?[0-9]+ /, "( " x + shift " ")
}
{ print }
