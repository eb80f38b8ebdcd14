# sign-off's survivor 28 of release 1.3: lane 1, tap 49's earlier sign stuck at 1
s/? tap_sign_previous_q : tap_sign_q;/? ((LAG == 1 \&\& tap == 49) ? 1'b1 : tap_sign_previous_q) : tap_sign_q;/
