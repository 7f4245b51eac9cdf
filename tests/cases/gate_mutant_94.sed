# Mutant 94 of sign-off's draw: the reset value of the waiting term of matrix row 9 held at 1.
s/waiting <= 1'b0;/waiting <= (r == 9);/
