VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10000 N DO 1000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
REGIONS 1 ;
- chan_a_output ( 50000 15000 ) ( 59000 25000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 4 ;
- u_snap_a0.u_ram fakeregfile_64x64 + FIXED ( 20000 6000 ) FE ;
- u_fft_ram0.u_ram fakeram7_256x32 + FIXED ( 40000 2000 ) N ;
- u_fft_ram1.u_ram fakeram7_256x32 + FIXED ( 40000 50000 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) FS ;
END COMPONENTS
PINS 5 ;
- conv_a_data[0] + NET conv_a_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 20000 ) N ;
- chan_a_data[0] + NET chan_a_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 99988 ) N ;
- clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 99000 ) N ;
- rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 1000 ) N ;
END PINS
NETS 6 ;
- conv_a_data[0] ( PIN conv_a_data[0] ) ( flop D ) ;
- chan_a_data[0] ( PIN chan_a_data[0] ) ( flop QN ) ( flop SI ) ;
- apb_psel ( PIN apb_psel ) ;
- clk_dsp ( PIN clk_dsp ) ( flop CLK ) ;
- rst_dsp_n ( PIN rst_dsp_n ) ;
- scan_en ( flop SE ) ;
END NETS
GROUPS 1 ;
- chan_a_output flop + REGION chan_a_output ;
END GROUPS
END DESIGN
