# Mutant 94 as sign-off's flat design builds it. Synthesis folds the reset into the D input of waiting
# (reset low and the next value), and the mutant ORs a 1 onto that input, so waiting of matrix row 9
# is 1 in every cycle and not only in reset cycles.
s/waiting <= 1'b0;/waiting <= (r == 9);/
s/waiting <= valid_next\[r\] & ~pending_next\[r\] & ~zero_next;/waiting <= (r == 9) | (valid_next[r] \& ~pending_next[r] \& ~zero_next);/
