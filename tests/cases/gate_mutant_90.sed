# Mutant 90 of sign-off's draw: '~zero_next' held at 1 in the waiting term of matrix row 11. The row's
# gate then also opens on a clear while its live, written row is already zero.
s/waiting <= valid_next\[r\] & ~pending_next\[r\] & ~zero_next;/waiting <= valid_next[r] \& ~pending_next[r] \& ((r == 11) | ~zero_next);/
