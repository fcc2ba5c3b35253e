# Clock picture, failing case: a macro, the clock pin and trunk cells, but no trunk net. The only
# routed clock net drives from a tap, which the trunk leaves out, so the picture must not be drawn.
# Written by hand for scripts/clock_picture.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_picture_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
REGIONS 1 ;
    - bank0 ( 20000 1080 ) ( 40000 85080 ) ;
END REGIONS
COMPONENTS 5 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - ram.macro fakeram_256x128 + FIXED ( 3280 1080 ) S ;
    - clock_root BUFx24_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - clock_tap_bank0 BUFx12f_ASAP7_75t_L + PLACED ( 30000 42930 ) FS + REGION bank0 ;
    - bank0_sram_clock1 BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 21000 1620 ) N + REGION bank0 ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 30000 42 ) ( * 1300 ) ;
    - clock_tap_bank0_net ( clock_tap_bank0 Y ) ( bank0_sram_clock1 A ) + USE CLOCK
      + ROUTED M4 ( 21200 1700 ) ( 30100 * ) VIA45
      NEW M5 ( 30100 1700 ) ( * 43000 ) ;
END NETS
END DESIGN
