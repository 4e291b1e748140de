VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_core_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_adc_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- _0417_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_chain_inverter INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
- u_loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 2322 1350 ) FS ;
- spare_0_buf BUFx2_ASAP7_75t_R + FIXED ( 2646 1350 ) FS ;
- spare_0_inv INVx1_ASAP7_75t_R + FIXED ( 2916 1350 ) FS ;
- spare_0_dffhqn DFFHQNx1_ASAP7_75t_R + PLACED ( 3078 1350 ) FS ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 19952 ) N ;
- adc_clk + NET adc_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 19952 ) N ;
- kernel_data[0] + NET kernel_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 19952 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 19952 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15000 19952 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 16000 19952 ) N ;
END PINS
NETS 13 ;
- core_clk ( PIN core_clk ) ( u_core_flop CLK ) ( _0417_ CLK ) + USE CLOCK ;
- adc_clk ( PIN adc_clk ) ( u_adc_flop CLK ) ( u_loose_flop CLK ) + USE CLOCK ;
- adc_data[0] ( PIN adc_data[0] ) ( u_adc_flop D ) ;
- kernel_data[0] ( PIN kernel_data[0] ) ( u_core_flop D ) ;
- scan_en ( PIN scan_en ) ( u_core_flop SE ) ( u_adc_flop SE ) ( _0417_ SE ) ( u_loose_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_core_flop SI ) ;
- chain_0 ( u_core_flop QN ) ( u_adc_flop SI ) ;
- chain_1 ( u_adc_flop QN ) ( u_chain_buffer A ) ;
- chain_2 ( u_chain_buffer Y ) ( _0417_ SI ) ;
- u_capture.u_write_gray_core.stage1_q\[0\] ( _0417_ QN ) ( u_chain_inverter A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_chain_inverter Y ) ;
- spare_0_tie ( spare_0_tielo L ) ( spare_0_nand2 A ) ( spare_0_buf A ) ;
- spare_0_out ( spare_0_buf Y ) ( spare_0_inv A ) ;
END NETS
END DESIGN
