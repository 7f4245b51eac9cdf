# Mutant 102 of sign-off's draw: the enable of the clock gate of matrix row 11 held at 1.
s/\.enable      (write | (clear_any & waiting)),/.enable      ((r == 11) | write | (clear_any \& waiting)),/
