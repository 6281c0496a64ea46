/_nand2 /d
