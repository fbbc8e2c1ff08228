# input: def
# expect: pins/placed
/^    - iss_valid\[0\] /,/FIXED/ s/FIXED ( [0-9-]* [0-9-]* )/FIXED ( 100000000 50000 )/
