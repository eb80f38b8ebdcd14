# sign-off's survivor 106 of release 1.3: lane 2, tap 36 takes its earlier sign in every cycle
s/^\(        end else if (segment_load\[tap \/ SEGMENT_TAPS\]\)) begin$/\1 || (LAG == 2 \&\& tap == 36)) begin/
