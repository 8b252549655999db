# Deliberate bad input for scripts/check_floorplan.py: SRAM facing away from its lane's logic with rows inside its halo, no keep-out, a MAC pin on the north edge, a plain flop and no scan chain.
# Run: python3 scripts/check_floorplan.py --level port_group --def tests/cases/check_floorplan_bad.def   (exits 1)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149472 225180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2728 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2728 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_input_buffer fakeram_256x64 + FIRM ( 1080 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 41000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - mac_rx_tdata[0] + NET mac_rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5000 225180 ) S ;
    - pol_req_valid[0] + NET pol_req_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -32 0 ) ( 32 200 ) + PLACED ( 6000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7000 225180 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8000 225180 ) S ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_scan CLK ) ( u_input_buffer clk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - mac_rx_tdata[0] ( PIN mac_rx_tdata[0] ) ( u_flop D ) ;
END NETS
END DESIGN
