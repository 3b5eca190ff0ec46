# the SRAM of way 0 clocked beside its gate at SS
s/^\(sram_clock\t0\t[^\t]*\t[^\t]*\t\).*$/\1-/
