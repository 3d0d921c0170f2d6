# The first used row names the A pin of its cell, which stays on its functional net
/^#/b
0,/^spare_/s|/[A-Z0-9]* \([0-9.]*\)$|/A \1|
