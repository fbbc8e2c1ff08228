# input: def
# expect: layers/reserved_signal
/^    - scan_in\[1\] ( PIN scan_in\[1\] )/ s/ + USE SIGNAL ;$/ + USE SIGNAL + ROUTED M7 ( 9616 2000 ) ( 9616 50000 ) ;/
