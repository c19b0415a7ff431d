# ----------------------------------------------------------------------------
# start.def  Places of the small layout netlist
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 18 ;
    - ra$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - rb$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - rc$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - rc$_DFF_P__1 TIELOx1_ASAP7_75t_L + PLACED ( 30000 10270 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + PLACED ( 20000 15000 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 20200 15000 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 20800 15000 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 21400 15000 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 22000 15000 ) N ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_L + PLACED ( 22600 15000 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_L + PLACED ( 23200 15000 ) N ;
    - spare_g01_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 23800 15000 ) N ;
    - spare_g01_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 24400 15000 ) N ;
    - spare_g01_xor2_0 XOR2x2_ASAP7_75t_L + PLACED ( 25000 15000 ) N ;
    - spare_g01_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 25600 15000 ) N ;
    - spare_g01_hb_0 HB1xp67_ASAP7_75t_L + PLACED ( 26200 15000 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 26800 15000 ) N ;
    - spare_g01_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 27400 15000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 5000 0 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 10000 0 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 15000 0 ) N ;
    - b_in + NET b_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 25000 0 ) N ;
END PINS
END DESIGN
