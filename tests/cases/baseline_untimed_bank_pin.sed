# one ce_in pin of u_bank5 without a timed path in the flat session at SS
s/^\(bank_group\tu_bank5\tE3-E4 ce_in\t[0-9]*\t\)0\t/\11\t/
