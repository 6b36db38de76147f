VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN refs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168210 147150 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3075 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 1080 145800 N DO 3075 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 62070 ) FN ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 150410 62070 ) S ;
    - u_tile0.u_macro fakeram7_64x256 + FIXED ( 28800 99270 ) FN ;
    - u_tile1.u_macro fakeram7_64x256 + FIXED ( 106160 99270 ) N ;
    - u_lineq.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_lines.u_macro fakeram7_256x32 + FIXED ( 158770 1080 ) N ;
    - u_code0.u_macro fakeram_256x64 + FIXED ( 28800 1080 ) FN ;
    - u_code1.u_macro fakeram_256x64 + FIXED ( 131050 1080 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 54105 60000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 54105 65400 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 54105 70800 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 69105 60000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 69105 65400 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 69105 70800 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 84105 60000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 84105 65400 ) N ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 84105 70800 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 99105 60000 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 99105 65400 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 99105 70800 ) N ;
END COMPONENTS
PINS 15 ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 84105 146070 ) N ;
    - VSS + NET VSS + DIRECTION INPUT + USE GROUND
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 84105 143370 ) N ;
    - tin_valid + NET tin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 84105 147150 ) N ;
    - srch_req_valid + NET srch_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 85105 147150 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 84105 0 ) N ;
    - cs_valid + NET cs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 86105 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 82105 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 74105 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 94105 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 75105 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 95105 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 76105 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 96105 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 77105 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 97105 0 ) N ;
END PINS
NETS 17 ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_flop0_qn ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop1_qn ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_flop0_qn ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_flop1_qn ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_flop0_qn ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop1_qn ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_flop0_qn ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop1_qn ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
