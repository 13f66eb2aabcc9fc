# Drops the first flop of chain 3 from a scan description, so its count disagrees
# with the chain line.
0,/^flop 3 /{/^flop 3 /d}
