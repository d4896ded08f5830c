# Spine spares that the held flag ECO uses, as named in the spare map
spare_g11_inv0
spare_g11_nor0
spare_g11_oai0
spare_g11_nand0
spare_g11_inv1
spare_g11_flop0
spare_g11_mux0
spare_g00_buf0
spare_g04_buf0
