VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via_old
      + VIARULE M1M2_PR + CUTSIZE 150 150 + LAYERS met1 via met2 + CUTSPACING 170 170 + ENCLOSURE 85 85 85 85 ;
END VIAS
COMPONENTS 3 ;
    - u1 sky130_fd_sc_hd__inv_1 + PLACED ( 1000 1000 ) N ;
    - u2 sky130_fd_sc_hd__inv_1 + PLACED ( 5000 1000 ) N ;
    - d1 sky130_fd_sc_hd__diode_2 + PLACED ( 8000 1000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VPWR ( * VPWR )
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 20000 2720 )
      + USE POWER ;
    - held_a ( u1 Y ) ( u2 A )
      + ROUTED met1 140 + SHAPE STRIPE ( 1500 1200 ) ( 5200 1200 )
      + USE SIGNAL
      + ROUTED + RECT met3 ( 1000 2000 ) ( 1390 2300 )
      ;
END SPECIALNETS
NETS 3 ;
    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 1500 1200 ) ( 5200 1200 )
      NEW met3 ( 1390 2150 ) RECT ( -390 -150 0 150 ) ;
    - routed_b ( u2 Y ) ( d1 DIODE ) + USE SIGNAL ;
    - VPWR ( u2 VPB ) + USE POWER ;
END NETS
END DESIGN
