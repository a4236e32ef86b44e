# Ties the scan input of the flop named by -v flop (as written in the netlist, without the escape) low.
!found && (index($0, " \\" flop " ") || index($0, " " flop " (")) { found = 1 }
found && !tied && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
    tied = 1
}
{ print }
END { if (!tied) exit 1 }
