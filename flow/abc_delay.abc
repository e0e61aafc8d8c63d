strash
dc2
dch -f
map -D {D}
topo
upsize -D {D}
dnsize -D {D}
stime -p
