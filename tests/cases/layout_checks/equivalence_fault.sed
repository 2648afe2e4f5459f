# A fault for the equivalence check: the first two-input NAND of the netlist becomes a NOR
0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /
