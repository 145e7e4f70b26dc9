VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lhotse_sbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 206820 137700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 3810 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_bank\[4\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 26980 540 ) S ;
    - g_bank\[5\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 57700 540 ) FS ;
    - g_bank\[0\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 74420 540 ) N ;
    - g_bank\[1\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 105140 540 ) FS ;
    - g_bank\[2\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 121860 540 ) S ;
    - g_bank\[3\].u_bank/u_sram.macro fakeram_256x128 + FIXED ( 152580 540 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 103440 137550 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 26412 137550 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 26556 150 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
