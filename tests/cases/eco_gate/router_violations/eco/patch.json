{"removed": ["_1350_", "u_axi.s_axi_rdata\\[3\\]_hold"]}
