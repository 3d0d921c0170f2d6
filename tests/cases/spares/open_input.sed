/^    - spare_g07_high /s/ ( spare_g07_nand2 B )//
