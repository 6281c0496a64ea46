VERSION 5.8 ;
# Four faults against good.def: in_data[5] on the north edge, the column 1
# row 2 SRAM mirrored so that its pins face east, no blockage over the gap
# between rows 1 and 2 of column 0, and a flop of chain 4 on ring_clk.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almach_csw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 183600 220500 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 220230 N DO 3400 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - u_column0.u_row0.u_macro fakeram7_64x256 + FIXED ( 40000 173700 ) FN ;
    - u_column0.u_row1.u_macro fakeram7_64x256 + FIXED ( 40000 115800 ) FN ;
    - u_column0.u_row2.u_macro fakeram7_64x256 + FIXED ( 40000 57900 ) FN ;
    - u_column0.u_row3.u_macro fakeram7_64x256 + FIXED ( 40000 0 ) FN ;
    - u_column1.u_row0.u_macro fakeram7_64x256 + FIXED ( 113250 173700 ) N ;
    - u_column1.u_row1.u_macro fakeram7_64x256 + FIXED ( 113250 115800 ) N ;
    - u_column1.u_row2.u_macro fakeram7_64x256 + FIXED ( 113250 57900 ) FN ;
    - u_column1.u_row3.u_macro fakeram7_64x256 + FIXED ( 113250 0 ) N ;
    - u_queue.u_pointer.u_macro fakeregfile_64x64 + PLACED ( 88000 96000 ) N ;
    - u_channel_inv INVx1_ASAP7_75t_R + PLACED ( 80000 30240 ) N ;
    - u_west_inv INVx1_ASAP7_75t_R + PLACED ( 10000 30240 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 12000 60480 ) N ;
    - u_chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 60480 ) N ;
    - u_flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 90720 ) N ;
    - u_flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 96120 ) N ;
    - u_flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 7500 90720 ) N ;
    - u_flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7500 96120 ) N ;
    - u_flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 90720 ) N ;
    - u_flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 96120 ) N ;
    - u_flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 12500 90720 ) N ;
    - u_flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 12500 96120 ) N ;
    - u_flop_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 90720 ) N ;
    - u_flop_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 96120 ) N ;
    - u_flop_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 17500 90720 ) N ;
    - u_flop_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 17500 96120 ) N ;
    - u_flop_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 90720 ) N ;
    - u_flop_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 96120 ) N ;
    - u_flop_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 22500 90720 ) N ;
    - u_flop_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 22500 96120 ) N ;
    - u_flop_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 25000 90720 ) N ;
    - u_flop_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 25000 96120 ) N ;
    - u_flop_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 27500 90720 ) N ;
    - u_flop_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 27500 96120 ) N ;
    - u_flop_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 90720 ) N ;
    - u_flop_10_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 96120 ) N ;
    - u_flop_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 32500 90720 ) N ;
END COMPONENTS
PINS 46 ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 200000 ) E ;
    - in_soc[0] + NET in_soc[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 192000 ) E ;
    - in_data[5] + NET in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 220500 ) S ;
    - grant[0] + NET grant[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 176000 ) E ;
    - mem_full[0] + NET mem_full[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 168000 ) E ;
    - out_valid[0] + NET out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 183600 200000 ) W ;
    - out_soc[0] + NET out_soc[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 183600 192000 ) W ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 183600 184000 ) W ;
    - stop[0] + NET stop[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 183600 176000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 220500 ) S ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 220500 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 220500 ) S ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 220500 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 220500 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 220500 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 220500 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 220500 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 220500 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 220500 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 220500 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 220500 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 220500 ) S ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 220500 ) S ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 220500 ) S ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 220500 ) S ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 74000 220500 ) S ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 78000 220500 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 82000 220500 ) S ;
    - ring_in_sop + NET ring_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 220500 ) S ;
    - frame_sync + NET frame_sync + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 220500 ) S ;
    - cfg_apply + NET cfg_apply + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 94000 220500 ) S ;
    - ring_out[0] + NET ring_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
    - ring_out_sop + NET ring_out_sop + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 0 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 40000 162600 ) ( 73250 173700 ) ;
    - PLACEMENT RECT ( 40000 46800 ) ( 73250 57900 ) ;
    - PLACEMENT RECT ( 113250 162600 ) ( 146500 173700 ) ;
    - PLACEMENT RECT ( 113250 104700 ) ( 146500 115800 ) ;
    - PLACEMENT RECT ( 113250 46800 ) ( 146500 57900 ) ;
END BLOCKAGES
NETS 39 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_flop_0_0 CLK ) ( u_flop_0_1 CLK ) ( u_flop_1_0 CLK ) ( u_flop_1_1 CLK ) ( u_flop_2_0 CLK ) ( u_flop_2_1 CLK ) ( u_flop_3_0 CLK ) ( u_flop_3_1 CLK ) ( u_flop_4_0 CLK ) ( u_flop_5_0 CLK ) ( u_flop_5_1 CLK ) + USE SIGNAL ;
    - gclk ( u_gate GCLK ) ( u_flop_6_0 CLK ) ( u_flop_6_1 CLK ) ( u_flop_7_0 CLK ) ( u_flop_7_1 CLK ) ( u_flop_8_0 CLK ) ( u_flop_8_1 CLK ) ( u_flop_9_0 CLK ) ( u_flop_9_1 CLK ) ( u_flop_10_0 CLK ) ( u_flop_10_1 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_flop_11_0 CLK ) ( u_flop_4_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0_0 SI ) + USE SIGNAL ;
    - chain_0_0 ( u_flop_0_0 QN ) ( u_flop_0_1 SI ) ( u_west_inv A ) + USE SIGNAL ;
    - scan_out[0] ( u_flop_0_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_1_0 SI ) + USE SIGNAL ;
    - chain_1_0 ( u_flop_1_0 QN ) ( u_flop_1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_flop_1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop_2_0 SI ) + USE SIGNAL ;
    - chain_2_0 ( u_flop_2_0 QN ) ( u_flop_2_1 SI ) + USE SIGNAL ;
    - chain_2_1 ( u_flop_2_1 QN ) ( u_chain_buffer A ) + USE SIGNAL ;
    - scan_out[2] ( u_chain_buffer Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop_3_0 SI ) + USE SIGNAL ;
    - chain_3_0 ( u_flop_3_0 QN ) ( u_flop_3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_flop_3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_flop_4_0 SI ) + USE SIGNAL ;
    - chain_4_0 ( u_flop_4_0 QN ) ( u_flop_4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_flop_4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_flop_5_0 SI ) + USE SIGNAL ;
    - chain_5_0 ( u_flop_5_0 QN ) ( u_flop_5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_flop_5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_flop_6_0 SI ) + USE SIGNAL ;
    - chain_6_0 ( u_flop_6_0 QN ) ( u_flop_6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_flop_6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop_7_0 SI ) + USE SIGNAL ;
    - chain_7_0 ( u_flop_7_0 QN ) ( u_flop_7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_flop_7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_flop_8_0 SI ) + USE SIGNAL ;
    - chain_8_0 ( u_flop_8_0 QN ) ( u_flop_8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_flop_8_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_flop_9_0 SI ) + USE SIGNAL ;
    - chain_9_0 ( u_flop_9_0 QN ) ( u_flop_9_1 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_flop_9_1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_flop_10_0 SI ) + USE SIGNAL ;
    - chain_10_0 ( u_flop_10_0 QN ) ( u_flop_10_1 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_flop_10_1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_flop_11_0 SI ) + USE SIGNAL ;
    - scan_out[11] ( u_flop_11_0 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
END NETS
END DESIGN
