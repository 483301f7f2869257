spare_g02_01/D
spare_g02_02/D
u_issue.uop_ready$_SDFF_PP0_/D
u_axi.s_axi_rdata\[2\]$_DFFE_PP_/D
s_axi_bresp[1]
s_axi_bvalid
