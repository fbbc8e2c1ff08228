# input: def
# expect: layers/signal_wires
/^    - scan_in\[2\] ( PIN scan_in\[2\] )/ s/ + USE SIGNAL ;$/ + USE SIGNAL + ROUTED M8 ( 2000 20000 ) ( 9000 20000 ) ;/
