# Moves the first routed Metal2 segment of the first clock net in NETS by
# one track (0.48 um) in x
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *- clknet_/ && !done { clock = 1 }
clock && !done && /NEW Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ {
    match($0, /\( [0-9]+ /)
    x = substr($0, RSTART + 2, RLENGTH - 3) + 480
    $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
    done = 1
}
{ print }
