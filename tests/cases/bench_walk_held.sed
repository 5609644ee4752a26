# Let the page walk read a bank whose row write waits for it, so the held write misses its second cycle
s/    && !(row_held && row_held_bank == rd_bank) && !(spill_held && spill_held_bank == rd_bank);/;/
