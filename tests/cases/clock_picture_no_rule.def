# Clock picture, failing case for the builder's tree: a macro, the clock pin and a routed tree
# down to the macro clock buffer, but no net carries the rule clock_trunk that the rules section
# defines, so the picture must not be drawn. Written by hand for scripts/clock_picture.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_picture_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M4 WIDTH 48 SPACING 48
      + LAYER M5 WIDTH 48 SPACING 48
    ;
END NONDEFAULTRULES
REGIONS 1 ;
    - bank0 ( 20000 1080 ) ( 40000 85080 ) ;
END REGIONS
COMPONENTS 5 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - ram.macro fakeram_256x128 + FIXED ( 3280 1080 ) S ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30000 1080 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30000 42930 ) FS ;
    - bank0_sram_clock1 BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 21000 1620 ) N + REGION bank0 ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 30000 42 ) ( * 1300 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) + USE CLOCK
      + ROUTED M5 ( 30100 1300 ) ( * 43000 ) ;
    - clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y )
      ( bank0_sram_clock1 A ) + USE CLOCK
      + ROUTED M4 ( 21200 1700 ) ( 30100 * ) VIA45
      NEW M5 ( 30100 1700 ) ( * 43000 ) ;
    - bank0_sram_clock ( bank0_sram_clock1 Y ) ( ram.macro clk ) + USE CLOCK
      + ROUTED M4 ( 19988 1500 ) ( 21300 * ) ;
END NETS
END DESIGN
