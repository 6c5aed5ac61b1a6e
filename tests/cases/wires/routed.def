# written for the wire surgery of release 1.3: the router's own session on
# cut.def, with the branch that joins u3/A to n_jog at u8/A
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 2970 ) ;
COMPONENTS 9 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 486 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 1566 1620 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 2646 1620 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 486 540 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 486 2160 ) N ;
    - u8 INVx1_ASAP7_75t_R + PLACED ( 1566 2160 ) N ;
    - u9 INVx1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - eco_branch_0 ( u3 A ) ( u8 A ) + USE SIGNAL
      + ROUTED M2 ( 2673 1809 ) RECT ( -23 -9 -5 9 )
      NEW M3 ( 2673 1809 ) ( * 2313 )
      NEW M2 ( 1593 2313 ) ( 2673 * )
      NEW M2 ( 2673 2313 ) VIA23
      NEW M2 ( 2673 1809 ) VIA23
      NEW M1 ( 1593 2313 ) VIA12
      NEW M1 ( 2673 1809 ) VIA12 ;
END NETS
END DESIGN
