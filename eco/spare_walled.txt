spare_11_aoi
spare_11_inv
spare_11_nand
spare_11_nor
spare_72_inv
spare_72_nand
spare_72_nor
