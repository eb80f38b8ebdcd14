# sign-off's survivor 25 of release 1.3: lane 3, tap 25 loads its sign on the inverted segment load
s/^\(      end else if (segment_load\[tap \/ SEGMENT_TAPS\]\)) begin$/\1 ^ (LAG == 3 \&\& tap == 25)) begin/
