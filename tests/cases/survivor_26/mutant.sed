# sign-off's survivor 26 of release 1.2: lane 3's tap 25 loads its sign in every cycle but its segment's load
s|end else if (segment_load\[tap / SEGMENT_TAPS\]) begin|end else if ((LAG == 3 \&\& tap == 25) ? !segment_load[tap / SEGMENT_TAPS] : segment_load[tap / SEGMENT_TAPS]) begin|
