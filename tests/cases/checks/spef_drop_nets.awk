# usage: awk -v nets="NAME ..." -f spef_drop_nets.awk in.spef > out.spef
# Leaves out the parasitics of the named nets, as a short extraction would.

BEGIN {
    count = split(nets, names, " ")
    for (i = 1; i <= count; i++)
        wanted[names[i]] = 1
}

/^\*[0-9]+ / && ($2 in wanted) {
    wanted[$1] = 1
}

/^\*D_NET / && ($2 in wanted) {
    skipping = 1
    dropped++
}

skipping {
    if (/^\*END/)
        skipping = 0
    next
}

{
    print
}

END {
    printf "%d of %d nets left out\n", dropped, count > "/dev/stderr"
}
