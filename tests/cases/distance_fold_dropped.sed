/function automatic logic \[DISTANCE_BITS-1:0\] sq_distance/,/endfunction/ s/if (difference\[SQ_INDEX\] || /if (/
