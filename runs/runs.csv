run,date,commit,stage,clk_dsp_wns_ps,clk_dsp_tns_ps,clk_est_wns_ps,clk_est_tns_ps,pclk_wns_ps,pclk_tns_ps,scan_clk_wns_ps,scan_clk_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-01,2026-12-22,b7518e7,synthesis,1,0,1,0,1,0,1,0,,,,4589.6,32165,TAPS=7; one slack for all clocks by the synthesis estimate; area without the 8 macros (3043.0 um2)
place-01,2026-12-22,42f777e,placement,105.7,0,77.1,0,4294.4,0,5828.4,0,13.0,,,5213.2,34338,ideal clocks; pins grouped in order at the ends of their regions; hold before the clock tree
place-02,2026-12-22,42f777e,placement,144.3,0,111.1,0,4289.3,0,5941.7,0,12.7,,,5208.6,34275,ideal clocks; pins free within their regions; hold before the clock tree
scan-01,2026-12-22,4c5725d,placement,81.4,0,167.3,0,4294.6,0,4634.6,0,2.5,,,6642.9,43476,TAPS=11; 16 chains of 390 to 511 flops (clk_dsp 10; clk_est 6; pclk inside one clk_est chain); 2 lockup latches at 2 hops between domains; ideal clocks; hold before the clock tree
