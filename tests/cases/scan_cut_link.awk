# Takes the first scan input in the nets section off its net, which cuts one chain link.
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && !cut && / SI \)/ {
    sub(/ \( [^ ]+ SI \)/, "")
    cut = 1
}
{ print }
END { if (!cut) exit 1 }
