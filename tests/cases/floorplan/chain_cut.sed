# input: def
# expect: scan/chains
0,/ ( [^ ]* SI )/ s/ ( [^ ]* SI )//
