# take out every SRAM input pin of the bank at SS
/^sram_in\t/d
