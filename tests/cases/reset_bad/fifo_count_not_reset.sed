# deliberate test bug: the output FIFO count keeps its value through a core reset
s/^\( *\)count <= '0;$/\1count <= count;/
