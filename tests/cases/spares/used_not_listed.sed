# The first used tie pin left off the list
/^#/b
0,/^spare_/{/^spare_/d}
