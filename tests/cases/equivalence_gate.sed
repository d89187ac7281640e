0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
