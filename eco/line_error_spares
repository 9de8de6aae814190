spare_g32_aoi0
spare_g32_flop0
spare_g32_mux0
spare_g32_nand0
spare_g32_nand1
