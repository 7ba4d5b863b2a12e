# Spare cells used by metal revision 1 of the ECO top

# Busy rule: format kept, index width kept, either changed, busy, write allowed
spare_g00_nor2_0
spare_g00_aoi22
spare_g00_nand2_0
spare_g00_oai22
spare_g00_nand2_1
spare_g00_inv_0
spare_g00_maj

# Revision field: bit 8 of the core side's answer register
spare_g00_nor2_1
spare_g00_inv_1
