# The last flop of the last chain is missing from the chain list.
$d
