# input: def
# expect: layers/reserved_supply
0,/^ *+ ROUTED / s/^\( *\)+ ROUTED \(.*\)$/\1+ ROUTED M7 32 + SHAPE STRIPE ( 9616 2000 ) ( 9616 50000 )\n\1NEW \2/
