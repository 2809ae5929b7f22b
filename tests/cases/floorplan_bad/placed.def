# -----------------------------------------------------------------------------
# placed.def : bad placement for the floorplan check
# -----------------------------------------------------------------------------
# Planted faults: a cell and an M8 strap in the keep-out, which is blocked on
# M1 alone; a host pin on the north edge and two pins two tracks apart; the
# completion buffer in MY and two macros in all; one chain of two registers;
# a signal wire on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN luque_ars ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 N DO 2180 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_orderer.u_buffer.u_macro fakeram_256x128 + FIXED ( 20000 3000 ) FN ;
    - g_lane\[0\].u_lane.u_bank.u_macro fakeram_256x128 + FIXED ( 36720 3000 ) N ;
    - lost_inverter INVx1_ASAP7_75t_L + PLACED ( 100000 80000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 60000 40000 ) N ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 62000 40000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 64000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - hp0_req_valid + NET hp0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 90000 ) S ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 90000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 90000 ) S ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30096 90000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -800 -800 ) ( 800 800 ) + FIXED ( 60000 45000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 70000 45000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 90000 63000 ) ( 120000 90000 ) ;
    - LAYER M1 RECT ( 90000 63000 ) ( 120000 90000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 75000 ) ( 118920 75000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 70000 1080 ) ( 70000 60000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( chain_first CLK ) ( chain_second CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_second SI ) + USE SIGNAL
      + ROUTED M8 ( 60500 40100 ) ( 62100 * ) ;
    - chain_end ( chain_second QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
