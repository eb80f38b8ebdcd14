# lane 3's tap 25 keeps its reset sign, so the correlation of every window that holds the tap differs
s|tap_sign_q <= header_bits\[SYMBOL\] ^ header_bits\[SYMBOL - LAG\];|tap_sign_q <= (LAG == 3 \&\& tap == 25) ? 1'b0 : header_bits[SYMBOL] ^ header_bits[SYMBOL - LAG];|
