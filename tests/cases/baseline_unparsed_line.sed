# a pin record that lost its slack field
3a pin\tu_bank3\toutput\tresult\tres_entry[22]
