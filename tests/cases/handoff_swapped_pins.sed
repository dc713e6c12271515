s/,ing_record,5,/,ing_record,6,/
t
s/,ing_record,6,/,ing_record,5,/
