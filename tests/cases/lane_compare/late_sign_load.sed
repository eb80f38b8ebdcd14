# segment 2 takes its signs with segment 3's load, one lane edge late
s|end else if (segment_load\[tap / SEGMENT_TAPS\]) begin|end else if (segment_load[tap / SEGMENT_TAPS + (tap / SEGMENT_TAPS == 2)]) begin|
