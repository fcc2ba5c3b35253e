# Trunk rule check, passing case: one trunk net from a buffer's Y to the next buffer's A, routed
# with the clock_trunk rule, but for one TAPER stub at the driver's pin (the via onto the M1 pin,
# 0.152 um of M2 and the via up to M3) and one TAPER via on the M4 wire, as the router writes a
# default via on a rule wire. Written by hand for scripts/trunk_rule.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_rule_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 36 SPACING 36
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 64 SPACING 64
      + LAYER M8 WIDTH 80 SPACING 80
      + LAYER M9 WIDTH 80 SPACING 80
      + LAYER Pad WIDTH 80 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - trunk_drv BUFx4_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - trunk_load BUFx4_ASAP7_75t_SL + PLACED ( 30000 10000 ) N ;
END COMPONENTS
NETS 1 ;
    - trunk_net ( trunk_drv Y ) ( trunk_load A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M1 TAPER ( 10348 10135 ) VIA12
      NEW M2 TAPER ( 10348 10135 ) ( 10500 * )
      NEW M2 TAPER ( 10500 10135 ) VIA23
      NEW M3 ( 10500 10135 ) ( * 10500 )
      NEW M3 ( 10500 10500 ) VIA34
      NEW M4 ( 10500 10500 ) ( 30027 * )
      NEW M4 TAPER ( 20000 10500 ) VIA45
      NEW M3 ( 30027 10500 ) VIA34
      NEW M3 ( 30027 10500 ) ( * 10135 )
      NEW M2 ( 30027 10135 ) VIA23
      NEW M1 ( 30027 10135 ) VIA12 ;
END NETS
END DESIGN
