# Unit with a plain unit clock against its frozen RTL

read_rtlil frozen.il
rename @TOP@ gold
read_rtlil plain.il
rename @TOP@ gate

# Pair wires by name and prove every pair
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
