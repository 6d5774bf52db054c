# spares that the revision register takes, all of island spare_x3y0
spare_x3y0_aoi22_1
spare_x3y0_inv_1
spare_x3y0_inv_2
spare_x3y0_nand2_1
spare_x3y0_nand2_2
spare_x3y0_nor2_1
spare_x3y0_nor2_2
spare_x3y0_oai22_1
