# Global route reports with one gcell over capacity at the middle of the die, inside the band between the bank
# tiers, and a first route that was clean there. Reads the layout's DEF and its overflow.txt, and writes both
# reports into the folder named by -v folder=DIR.
FNR == 1 {
    file = FILENAME
    sub(/.*\//, "", file)
}
file ~ /\.def$/ {
    if ($1 == "UNITS") units = $4
    if ($1 == "DIEAREA") {
        middle = $8 / units / 2
        nextfile
    }
    next
}
file == "overflow.txt" {
    if ($1 == "gcells") $2 = 1
    if ($1 == "band") $2 = 0
    print > (folder "/overflow.txt")
}
END {
    report = folder "/congestion.rpt"
    print "violation type: Horizontal congestion" > report
    print "\tsrcs: net:ring_clk" > report
    print "\tcomment: capacity:19 usage:26 congestion:7" > report
    printf "\tbbox = (10.0000, %.4f) - (10.5700, %.4f) on Layer -\n", middle, middle + 0.57 > report
}
