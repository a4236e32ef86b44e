# Swaps the inverter or buffer that drives port -v port for the other kind, so the port loses or gains an inversion.
/^ [A-Za-z]/ { held = ""; holding = 1 }
holding {
    held = held $0 "\n"
    if ($0 !~ /;$/) next
    holding = 0
    if (index(held, ".Y(" port ")")) {
        if (sub(/^ INVx[0-9]+/, " BUFx2", held) || sub(/^ BUFx[0-9]+f?/, " INVx1", held)) swapped = 1
    }
    printf "%s", held
    next
}
{ print }
END { if (!swapped) exit 1 }
