# SRAM test pins share tie cells, eight to a cell within 20 um
set sram_tie_group 8
