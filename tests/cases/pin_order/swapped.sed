# Two west pins trade places
s/^    - smp_data\[17\] + NET smp_data\[17\] /    - SWAPPED + NET SWAPPED /
s/^    - smp_data\[19\] + NET smp_data\[19\] /    - smp_data[17] + NET smp_data[17] /
s/^    - SWAPPED + NET SWAPPED /    - smp_data[19] + NET smp_data[19] /
